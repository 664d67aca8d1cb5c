# slew, capacitance and fanout on the scan_en and test_mode trees, which every sign-off mode holds constant, on
# a sign-off run's layout and extraction, one corner a session
source scripts/signoff_session.tcl

set ports [get_ports {scan_en test_mode}]
unset_case_analysis $ports
if {[info exists ::env(TREES_MAX_SLEW)] && $::env(TREES_MAX_SLEW) ne ""} {
  set_max_transition $::env(TREES_MAX_SLEW) [current_design]
}

# pins of each tree, from its pad through buffers and inverters to the pins that it feeds
set tree_pins [dict create]
foreach port {scan_en test_mode} {
  set queue [get_pins u_pad_$port/p2c]
  set count 0
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set tree_pins [get_full_name $driver] $port
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      dict set tree_pins [get_full_name $pin] $port
      incr count
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [get_property $cell ref_name]]} {
        lappend queue [get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  puts [format "TREE %s %s %d input pins" $::env(SESSION_CORNER) $port $count]
}

# every violation of a slew, capacitance or fanout limit on a pin of either tree
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set report [sta::redirect_string_end]
set violations 0
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+(\S+) \(VIOLATED\)} $line -> pin slack] && [dict exists $tree_pins $pin]} {
    puts "TREE $::env(SESSION_CORNER) violation $line"
    incr violations
  }
}

# the slowest edge at a clock gate's test enable
set worst 0
set worst_pin ""
set gates 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == SCE"] {
  incr gates
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "TREE %s worst SCE slew %.3f ns at %s, %d test enables, %d violations" $::env(SESSION_CORNER) $worst \
  $worst_pin $gates $violations]
if {$violations || $gates != 63} {
  puts "TREE $::env(SESSION_CORNER) FAIL"
  exit 1
}
