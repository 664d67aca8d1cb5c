foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LATENCY_LEFS) {
  read_lef $lef
}
read_def $::env(LATENCY_DEF)

set ::clock_tree_built 1
source $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

# the constraints' 5% derates are taken off, so that the arrivals are the tree's own delays
unset_timing_derate

set out [open $::env(LATENCY_OUT) w]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    puts $out "unclocked [get_full_name $pin]"
    continue
  }
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  puts $out "sink [get_full_name [lindex $clocks 0]] [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
puts $out "end"
close $out
