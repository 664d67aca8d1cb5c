# each sourced file is written in place of its source line, so that the mode reads alone
proc inline {path channel} {
  set file [open $path]
  foreach line [split [string trimright [read $file] \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      puts $channel "# $sourced"
      inline $sourced $channel
    } elseif {[regexp {\$::env\((\w+)\)} $line -> name]} {
      # the hand-off reads alone, so a value from the environment is written in
      if {![info exists ::env($name)]} {
        error "$path needs $name in the environment"
      }
      puts $channel [string map [list "\$::env($name)" $::env($name)] $line]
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
