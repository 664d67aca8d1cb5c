# paths into and out of each lockup latch in shift mode, one corner a session
source scripts/signoff_session.tcl

set latches [get_cells -filter "ref_name == sg13g2_dllrq_1" scan_lockup_*]
if {[llength $latches] == 0} {
  error "lockup: no scan_lockup_* latch in the layout"
}
foreach latch $latches {
  set name [get_full_name $latch]
  foreach kind {min max} {
    puts "=== $name $kind into D"
    report_checks -path_delay $kind -to $name/D -format full_clock_expanded -digits 3
    puts "=== $name $kind from Q"
    report_checks -path_delay $kind -through $name/Q -format full_clock_expanded -digits 3
  }
}
