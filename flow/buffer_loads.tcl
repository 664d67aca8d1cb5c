# Fails when a buffer or inverter drives a net without a load. Such a net (for example a clock leaf whose
# pins were moved) is left out of extraction, and its cell out of the hand-off's parasitics.
proc check_buffer_loads {block} {
  set loadless {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || ![$master isCore]} {
      continue
    }
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {set output $iterm}
      }
    }
    if {$inputs != 1 || $output eq ""} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend loadless [$inst getName]
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {!$loads} {
      lappend loadless [$inst getName]
    }
  }
  if {[llength $loadless]} {
    error "[llength $loadless] buffers drive no load: [lrange $loadless 0 9]"
  }
  puts "buffer loads: every buffer drives a load"
}
