source flow/scan_common.tcl
source flow/buffer_loads.tcl

set block [ord::get_db_block]

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# leaf nets of the tree below a net: nets that reach registers rather than further buffers
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    # only nets that reach registers alone, not clock gates, serve as leaves
    if {$sinks && $sinks == [llength [lmap load [net_loads $net] {
      if {![[[$load getInst] getMaster] isSequential]} continue
      set load
    }]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clocks on the register tree
set max_fanout 8
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm A_CLK]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    if {[llength [net_loads $leaf]] > $max_fanout - 2} {
      continue
    }
    set point [net_driver_point $leaf]
    if {![llength $point]} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree on $net_name has room for the clock of $inst_name"
  }
  $pin connect $best
  [$inst findITerm A_BIST_CLK] connect $best
  puts [format "clock: %s on %s, %.0f um from its driver" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# core clock trunk, from its pad to the first branch, at twice the least width and spacing
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set net [[port_pad_pin core_clk p2c] getNet]
set trunk {}
while {$net ne "NULL"} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk [$net getName]
  set loads [net_loads $net]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    break
  }
  set net "NULL"
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}
puts "clock: trunk of core_clk on [llength $trunk] nets: $trunk"

# constraints again, now with propagated clocks
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock advance
# The SRAM's clock-to-output takes most of the core period, so each SRAM is clocked SRAM_CLOCK_ADVANCE ns
# before its read registers. Both clock pins move together, because in BIST the macro reads on A_BIST_CLK
# while Liberty times A_DOUT from A_CLK alone. The BIST status registers drive pads whose 5 pF load takes
# half the period, so they are clocked PORT_CLOCK_ADVANCE ns early, inside the port skew that sign-off allows.
# Each group of pins gets a buffer fed from the tree net whose arrival fits best.
proc pin_arrival {iterm} {
  set name [string map [list "\[" "\\\[" "\]" "\\\]"] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq ""} {
    error "no arrival at $name"
  }
  return $arrival
}

proc read_register_arrival {macro} {
  set arrivals {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # through any buffers that repair put on the read data
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend arrivals [pin_arrival [$inst findITerm CLK]]
        } elseif {[is_buffer $inst]} {
          lappend pending [[net_driver_of $inst] getNet]
        }
      }
    }
  }
  if {![llength $arrivals]} {
    error "no read register behind [$macro getName]"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# the register behind an output pad, through buffers and inverters
proc port_register {port} {
  set inst [[net_driver [[port_pad_pin $port c2p] getNet]] getInst]
  while {![[$inst getMaster] isSequential]} {
    if {![is_buffer $inst]} {
      error "$port is not driven by a register through buffers"
    }
    set inst [[net_driver [[lindex [tree_inputs $inst] 0] getNet]] getInst]
  }
  return $inst
}

proc tree_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# tree nets from a pin's net up to the pad, with the arrival at each net's driver
proc tree_candidates {net max_fanout} {
  set candidates {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isCore] || [[[$driver getInst] getMaster] isSequential]} {
      break
    }
    if {[llength [net_loads $net]] < $max_fanout} {
      lappend candidates [list $net [pin_arrival $driver]]
    }
    set net [[lindex [tree_inputs [$driver getInst]] 0] getNet]
  }
  return $candidates
}

# A late clock costs setup on the SRAM read path or at the pad, an early one only on the paths into the SRAM
# inputs and the status registers, which have over a nanosecond to spare. So the choice is the latest net
# that arrives no more than 30 ps after the target, and the earliest net when none does.
proc best_candidate {candidates target} {
  set best ""
  foreach candidate [lsort -real -index 1 $candidates] {
    if {$best eq "" || [lindex $candidate 1] <= $target + 0.03} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no tree net with room for one more load"
  }
  return $best
}

proc feed_buffer {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set driver [net_driver $net]
  $buffer setLocation {*}[lrange [$driver getAvgXY] 1 2]
  $buffer setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_delay 0.15
set groups {}
foreach entry $::sram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set pins [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]]
  lappend groups [list [$inst getName] $pins [expr {[read_register_arrival $inst] - $::env(SRAM_CLOCK_ADVANCE)}]]
}
# The status registers share one buffer. Sign-off bounds each port register's clock to 0.5 ns from their
# mean, and two buffers chosen apart had landed 0.56 ns from it.
set early_pins {}
set early_target 0.0
foreach port $::env(EARLY_CLOCK_PORTS) {
  set pin [[port_register $port] findITerm CLK]
  lappend early_pins $pin
  set early_target [expr {$early_target + [pin_arrival $pin] - $::env(PORT_CLOCK_ADVANCE)}]
}
lappend groups [list status_registers $early_pins [expr {$early_target / [llength $early_pins]}]]

set moves {}
foreach group $groups {
  lassign $group name pins target
  set candidates [tree_candidates [[lindex $pins 0] getNet] $max_fanout]
  set source [lindex [best_candidate $candidates [expr {$target - $buffer_delay}]] 0]
  set buffer_name "clock_advance_[string map {. _ [ _ ] _ $ _} $name]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set output [odb::dbNet_create $block "${buffer_name}_net"]
  $output setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm X] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  feed_buffer $buffer $source
  lappend moves [list $name $pins $target $buffer $candidates]
}
estimate_parasitics -placement

# one more choice of source net, with the buffer's and wire's delay as measured
foreach move $moves {
  lassign $move name pins target buffer candidates
  set measured [expr {[pin_arrival [lindex $pins 0]] - [pin_arrival [net_driver [[$buffer findITerm A] getNet]]]}]
  set source [lindex [best_candidate $candidates [expr {$target - $measured}]] 0]
  if {$source ne [[$buffer findITerm A] getNet]} {
    feed_buffer $buffer $source
  }
}
estimate_parasitics -placement
foreach move $moves {
  lassign $move name pins target buffer candidates
  puts [format "clock: %s at %.3f ns from %s, target %.3f ns, candidates %s" $name [pin_arrival [lindex $pins 0]] \
    [[[$buffer findITerm A] getNet] getName] $target \
    [join [lmap candidate $candidates {format "%s %.3f" [[lindex $candidate 0] getName] [lindex $candidate 1]}] ", "]]
}

# SRAM inputs with soft edges
# A weak driver can leave a macro input near its 0.595 ns slew limit, where repair finds no stronger cell of
# its kind. Such a pin gets a buffer of its own beside it, kept from the repairs that follow, which would
# otherwise remove or shrink it.
set soft_edge 0.40
set input_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set softened 0
foreach entry $::sram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[net_driver $net] eq ""} {
      continue
    }
    set name [string map [list "\[" "\\\[" "\]" "\\\]"] "[$inst getName]/[$mterm getName]"]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew < $soft_edge} {
      continue
    }
    set buffer_name "macro_input_[incr softened]"
    set buffer [odb::dbInst_create $block $input_buffer_master $buffer_name]
    set output [odb::dbNet_create $block "${buffer_name}_net"]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation {*}[lrange [$iterm getAvgXY] 1 2]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts [format "sram inputs: %s at %.3f ns slew gets %s" [$inst getName]/[$mterm getName] $slew $buffer_name]
  }
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# every buffer drives a load: one left without one (as leaf buffers of moved clock pins were) has a net
# that extraction skips
check_buffer_loads $block

# insertion delay at the registers, latest corner
foreach clock {core_clk if_clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock: %s insertion %.3f to %.3f ns, mean %.3f ns" $clock [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
