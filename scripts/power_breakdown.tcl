set power_script $::env(BREAKDOWN_POWER_TCL)
set out $::env(BREAKDOWN_OUT)

# inputs of the sign-off's power session, as its script sets them
set settings [interp create -safe]
set file [open $power_script]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate|here) } $line]} {
    $settings eval [list namespace eval ::so $line]
  }
}
close $file
foreach name {libs odb spef annotate here} {
  if {![$settings eval [list info exists ::so::$name]]} {
    error "$power_script sets no ::so::$name"
  }
  set $name [$settings eval [list set ::so::$name]]
}
interp delete $settings

foreach lib $libs {
  read_liberty $lib
}
read_db $odb

# the extraction names its own hierarchy divider, and the session goes back to / after it
if {$spef ne ""} {
  set divider ""
  set file [open $spef]
  while {$divider eq "" && [gets $file line] >= 0} {
    regexp {^\*DIVIDER\s+(\S+)} $line -> divider
  }
  close $file
  if {$divider eq ""} {
    error "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $here ports.sdc]
namespace eval ::so {}
source $annotate

# registers as annotated
set scene [sta::cmd_scene]
set registers [all_registers -cells]
foreach inst $registers {
  set annotated($inst) [lindex [sta::instance_power $inst $scene] 3]
}

# Every pin but the clock is set to no transitions with its duty kept, because the clock pin's
# energy in the library depends on the state of the other pins. A register's power depends on
# its own pins alone, so all registers are set before one new evaluation.
foreach inst $registers {
  set clocks 0
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      incr clocks
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
      error "$name has no activity in $annotate"
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
  }
  if {$clocks != 1} {
    error "[get_full_name $inst] has $clocks connected clock pins"
  }
}

# clock pins alone, without leakage
file mkdir $out
set table [open [file join $out registers.tsv] w]
puts $table "instance\tcell\ttotal_w\tclock_pin_w"
foreach inst $registers {
  lassign [sta::instance_power $inst $scene] internal switching
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] $annotated($inst) [expr {$internal + $switching}]] \t]
}
close $table

# pin directions of every library cell, and the netlist
set table [open [file join $out pins.tsv] w]
puts $table "cell\tpin\tdirection\tclock"
foreach cell [get_lib_cells */*] {
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    puts $table [join [list [get_name $cell] [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]] \t]
  }
}
close $table

write_verilog [file join $out netlist.v]
puts "REGISTERS [llength $registers]"
