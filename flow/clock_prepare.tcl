# The SRAM clock pins leave the clock net while the tree is built, so that the tree builder hangs no
# separate macro tree on them. clock_finish.tcl joins them to the register tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
