source flow/scan_common.tcl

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
    if {[llength [net_loads $leaf]] >= $max_fanout} {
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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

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
