# The SRAM clock pins (A_CLK and A_BIST_CLK) leave the clock net while the tree is built, so that the tree
# builder hangs no separate macro tree or leaf buffers on them. clock_finish.tcl joins them to the register
# tree and then gives each SRAM its clock advance buffer. A pin left on the net here would get leaf buffers
# of its own that the advance later leaves without a load.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_net ""
  foreach pin_name {A_CLK A_BIST_CLK} {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "macro [$inst getName] has no clock on $pin_name"
    }
    if {$clock_net eq ""} {
      set clock_net [$net getName]
    } elseif {[$net getName] ne $clock_net} {
      error "macro [$inst getName]: $pin_name is on [$net getName], A_CLK on $clock_net"
    }
    $pin disconnect
  }
  lappend ::sram_clock_pins [list [$inst getName] $clock_net]
}
puts "clock: the clock pins of [llength $::sram_clock_pins] SRAMs held out of the tree"
