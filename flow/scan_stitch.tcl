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

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

proc is_pad {inst} {
  string match PAD* [[$inst getMaster] getType]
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

proc single_flop_load {inst} {
  set net [[$inst findITerm Q] getNet]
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
  set load [lindex $loads 0]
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
