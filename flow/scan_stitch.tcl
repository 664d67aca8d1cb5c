source flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# a first placement gives the flops their places
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY) -skip_io
}

proc only_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# the clock of a pin is the port behind its pad, followed back through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_pad $inst]} {
      return [[[[$inst findITerm pad] getNet] get1stBTerm] getName]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [only_input $inst]
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc only_load {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

# The next stage of a synchronizer with a synchronous clear is reached through one gate, so one gate with a
# single load is looked through.
proc single_flop_load {inst} {
  set load [only_load [[$inst findITerm Q] getNet]]
  if {$load eq ""} {
    return ""
  }
  set gate [$load getInst]
  if {![[$gate getMaster] isSequential] && ![dict exists $::scan_domain [$gate getName]]} {
    set outputs [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} {
      return ""
    }
    set load [only_load [[lindex $outputs 0] getNet]]
    if {$load eq ""} {
      return ""
    }
  }
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $::scan_domain [[$load getInst] getName]]} {
    return ""
  }
  return [$load getInst]
}

# scan flops by clock domain
set ::scan_domain {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "scan flop [$inst getName] has no clock from a port"
    }
    dict set ::scan_domain [$inst getName] $port
    lappend flops $inst
  }
}

# A flop whose output feeds only the data input of one flop of its domain is followed by that flop in the chain.
# Synchronizer stages so stay together in stage order, every stage but the last feeds only the next one,
# and no chain ends on a first stage. Longer shift registers are cut into runs of eight.
set successor {}
set has_predecessor {}
foreach inst $flops {
  set next [single_flop_load $inst]
  if {$next ne "" && $next ne $inst && [dict get $::scan_domain [$next getName]] eq [dict get $::scan_domain [$inst getName]]} {
    dict set successor [$inst getName] $next
    dict set has_predecessor [$next getName] 1
  }
}
set in_unit {}
set units {}
set runs 0
foreach inst $flops {
  set name [$inst getName]
  if {![dict exists $successor $name] || [dict exists $has_predecessor $name]} {
    continue
  }
  incr runs
  set unit {}
  while {$inst ne "" && ![dict exists $in_unit [$inst getName]]} {
    lappend unit $inst
    dict set in_unit [$inst getName] 1
    if {[llength $unit] == 8} {
      lappend units $unit
      set unit {}
    }
    set inst [expr {[dict exists $successor [$inst getName]] ? [dict get $successor [$inst getName]] : ""}]
  }
  if {[llength $unit]} {
    lappend units $unit
  }
}
foreach inst $flops {
  if {![dict exists $in_unit [$inst getName]]} {
    lappend units [list $inst]
  }
}
puts "scan: [llength $flops] scan flops, $runs runs of flops that feed only the next kept in order"

# items of each domain, as {x y unit}
set items {}
foreach unit $units {
  lassign [[lindex $unit 0] getLocation] x y
  dict lappend items [dict get $::scan_domain [[lindex $unit 0] getName]] [list $x $y $unit]
}

# columns are walked up and down in turn from west to east, an even number of them, so each run ends low
proc serpentine {items} {
  if {![llength $items]} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr {2 * max(1, int(ceil(sqrt([llength $items]) / 8.0)))}]
  set width [expr {max(1.0, double($right - $left + 1) / $columns)}]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {min($columns - 1, int(($x - $left) / $width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc unit_size {items} {
  set size 0
  foreach item $items {
    incr size [llength [lindex $item 2]]
  }
  return $size
}

# chain 0 holds the western core flops, chain 1 the rest of the core, then the interface and ring domains
set core_items [serpentine [dict get $items core_clk]]
set total [llength $flops]
set half [expr {($total + 1) / 2}]
set chain0 {}
set taken 0
set split 0
foreach item $core_items {
  if {$taken >= $half} {
    break
  }
  lappend chain0 $item
  incr taken [llength [lindex $item 2]]
  incr split
}
set segments [list [list [list core_clk $chain0]]]
set chain1 [list [list core_clk [lrange $core_items $split end]]]
foreach domain {if_clk ring_clk} {
  if {[dict exists $items $domain]} {
    lappend chain1 [list $domain [serpentine [dict get $items $domain]]]
  }
}
lappend segments $chain1
foreach domain [dict keys $items] {
  if {$domain ni {core_clk if_clk ring_clk}} {
    error "scan flops on an unknown clock $domain"
  }
}

# Every chain ends on a flop that the functional reset clears and whose whole fan-in is cleared too, so
# that scan_out is never unknown in functional mode. Few flops qualify (reset synchronizers, crossing
# handshakes, the BIST entry), so the nearest one of the last domain is moved to the end of the chain.
proc root_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [only_input $inst]
    if {$input eq "" || [is_pad $inst] || [[$inst getMaster] isSequential]} {
      return $inst
    }
    set net [$input getNet]
  }
  return ""
}

proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set root [root_driver [$pin getNet]]
  expr {$root ne "" && ![string match sg13g2_tie* [[$root getMaster] getName]]}
}

# the fan-in of a flop, through other flops too, reaches only pads, ties and flops with a reset
proc known_after_reset {flop {limit 5000}} {
  set seen [dict create [$flop getName] 1]
  set pending [list $flop]
  for {set head 0} {$head < [llength $pending]} {incr head} {
    set inst [lindex $pending $head]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return 0
    }
    if {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]] && ![has_reset $inst]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        if {[$net get1stBTerm] eq "NULL"} {
          return 0
        }
        continue
      }
      set source [$driver getInst]
      if {[is_pad $source] || [dict exists $seen [$source getName]]} {
        continue
      }
      dict set seen [$source getName] 1
      if {[dict size $seen] > $limit} {
        return 0
      }
      lappend pending $source
    }
  }
  return 1
}

# the last flop of the item feeds no next stage, so no synchronizer's first stage ends a chain
proc can_end_chain {item successor} {
  set flop [lindex $item 2 end]
  if {[dict exists $successor [$flop getName]]} {
    return 0
  }
  expr {[has_reset $flop] && [known_after_reset $flop]}
}

set chain_ends {}
foreach chain {0 1} {
  lassign [lindex $segments $chain end] domain segment_items
  lassign [lindex $segment_items end] end_x end_y
  set best {}
  set best_distance 0
  foreach owner {0 1} segment_list $segments {
    foreach position [lsearch -all -index 0 $segment_list $domain] {
      set index 0
      foreach item [lindex $segment_list $position 1] {
        lassign $item x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {($best eq "" || $distance < $best_distance) && [lindex $item 2 end] ni $chain_ends
            && [can_end_chain $item $successor]} {
          set best [list $owner $position $index]
          set best_distance $distance
        }
        incr index
      }
    }
  }
  if {$best eq ""} {
    error "scan: no flop of $domain with a reset and a cleared fan-in can end chain $chain"
  }
  lassign $best owner position index
  set item [lindex $segments $owner $position 1 $index]
  lset segments $owner $position 1 [lreplace [lindex $segments $owner $position 1] $index $index]
  set last [expr {[llength [lindex $segments $chain]] - 1}]
  lset segments $chain $last 1 [concat [lindex $segments $chain $last 1] [list $item]]
  lappend chain_ends [lindex $item 2 end]
  puts [format "scan: chain %d ends on %s, moved %.0f um from chain %d" $chain [[lindex $item 2 end] getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $owner]
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# a lockup latch, open while the launching clock is low, holds the last bit of a domain for the next one
set ::scan_latches 0
proc lockup_latch {previous clock_net location} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latches $::scan_latches
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$latches"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$latches"]
  set high [new_net "scan_lockup_high_$latches"]
  set out [new_net "scan_lockup_q_$latches"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $out
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  incr ::scan_latches
  return $out
}

set lengths {}
foreach chain {0 1} segment_list $segments {
  set previous [port_core_net "scan_in\[$chain\]"]
  set last ""
  set length 0
  foreach segment $segment_list {
    lassign $segment domain segment_items
    if {![llength $segment_items]} {
      continue
    }
    if {$last ne ""} {
      set previous [lockup_latch $previous [[$last findITerm CLK] getNet] [$last getLocation]]
    }
    foreach item $segment_items {
      foreach inst [lindex $item 2] {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
        set last $inst
        incr length
      }
    }
  }

  # the chain ends on its scan_out pad, whose tie to 0 from the text goes
  set out_pin [port_pad_pin "scan_out\[$chain\]" c2p]
  set old [$out_pin getNet]
  if {$old ne "NULL"} {
    $out_pin disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $out_pin connect $previous
  lappend lengths $length
}

lassign $lengths length0 length1
set imbalance [expr {abs($length0 - $length1) / double(max($length0, $length1))}]
puts [format "scan: chain 0 has %d flops, chain 1 has %d flops and %d lockup latches, %.1f%% apart" \
  $length0 $length1 $::scan_latches [expr {100.0 * $imbalance}]]
if {$imbalance > 0.05} {
  error "scan chains differ by more than 5%"
}
set_dont_touch [get_cells scan_lockup_*]

# the lockup latches and their ties come after the supply nets were connected
global_connect
