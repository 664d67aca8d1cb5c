# each sourced file is written in place of its source line, so that the mode reads alone
proc inline {path channel} {
  set file [open $path]
  foreach line [split [string trimright [read $file] \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      puts $channel "# $sourced"
      inline $sourced $channel
    } else {
      puts $channel $line
    }
  }
  close $file
}

lassign $argv mode target
set channel [open $target w]
inline $mode $channel

# the views are of the routed chip, so its clock trees are timed as built
puts $channel ""
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
