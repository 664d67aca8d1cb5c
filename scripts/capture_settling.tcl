# settling of scan_en and test_mode before a capture edge, on a sign-off run's layout and extraction, one corner a session
source scripts/signoff_session.tcl

# Capture holds scan_en and test_mode by case analysis. Here they are freed and, like the resets, change half a
# tester cycle from each edge, so every path from their pins is timed against the capture edge that follows.
set window [expr {[get_property [get_clocks core_clk] period] / 2.0}]
if {[info exists ::env(SETTLE_WINDOW)] && $::env(SETTLE_WINDOW) ne ""} {
  set window $::env(SETTLE_WINDOW)
}
set pins [get_ports {scan_en test_mode}]
unset_case_analysis $pins
foreach clock {core_clk if_clk ring_clk} {
  set_input_delay -clock $clock -add_delay $window $pins
}
set corner $::env(SESSION_CORNER)

foreach name {scan_en test_mode} {
  foreach kind {max min} {
    set ends [find_timing_paths -from [get_ports $name] -path_delay $kind -group_path_count 1]
    if {[llength $ends] == 0} {
      error "settle: no $kind path from $name"
    }
    set end [lindex $ends 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set endpoint [get_full_name [get_property $end endpoint]]
    puts [format "SETTLE %s %s %s window %.3f arrival %.3f slack %.3f at %s" $name $kind $corner \
      $window [expr {$arrival - $window}] [get_property $end slack] $endpoint]
    report_checks -from [get_ports $name] -path_delay $kind -format full_clock_expanded -digits 3
  }
}

# test enable of every clock gate
# An SCE pin that no path from scan_en reaches gets dashes, and the check counts it as missing.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*" *]
puts "GATES $corner [llength $gates]"
foreach gate $gates {
  set pin {}
  foreach item [get_pins -of_objects $gate] {
    if {[get_property $item lib_pin_name] eq "SCE"} {
      lappend pin $item
    }
  }
  if {[llength $pin] != 1} {
    error "settle: no single SCE pin on [get_full_name $gate]"
  }
  set line [list SCE $corner [get_full_name $pin]]
  foreach kind {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $kind]
    if {[llength $ends] == 0} {
      lappend line - -
      continue
    }
    set end [lindex $ends 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    lappend line [format %.3f [expr {$arrival - $window}]] [format %.3f [get_property $end slack]]
  }
  puts [join $line " "]
}
