# every clock gate's test enable comes from the scan_en pad through an even number of inverters, and the test_mode
# tree feeds the test multiplexers' selects alone
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# the port behind a pin, through repeaters and an input pad, with the inverters counted
proc source_of {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      foreach bterm [[[$driver findITerm pad] getNet] getBTerms] {
        return [list [$bterm getName] $inversions]
      }
      return [list "" $inversions]
    }
    if {![is_repeater $driver]} {
      return [list "" $inversions]
    }
    if {[string match *_inv_* $master]} {
      incr inversions
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list "" $inversions]
}

set faults {}
set gates 0
set test_mode_loads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_repeater $inst] || [string match sg13g2_IOPad* $master] || [string match bondpad_* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set gate [expr {$master eq "sg13g2_slgcp_1" && $pin eq "SCE"}]
    if {!$gate && $pin in {CLK GATE D}} {
      continue
    }
    lassign [source_of $iterm] port inversions
    if {$gate} {
      incr gates
      if {$port ne "scan_en" || $inversions % 2} {
        lappend faults "[$inst getName]/SCE comes from [expr {$port eq {} ? {no port} : $port}] through $inversions inverters"
      }
    } elseif {$port eq "test_mode"} {
      dict incr test_mode_loads $master/$pin
    }
  }
}
puts "test enables: $gates clock gates; test_mode feeds [join [lmap {key count} $test_mode_loads {list $count $key}] {, }]"
foreach key [dict keys $test_mode_loads] {
  if {![string match sg13g2_mux2_*/S $key]} {
    lappend faults "test_mode feeds [dict get $test_mode_loads $key] $key pins, not only multiplexer selects"
  }
}
if {$gates != 63} {
  lappend faults "$gates clock gates found, not 63"
}
foreach fault [lrange $faults 0 9] {
  puts "test enables: FAIL $fault"
}
if {[llength $faults]} {
  puts "test enables: FAIL [llength $faults] faults"
  exit 1
}
puts "test enables: PASS"
