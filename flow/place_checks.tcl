set block [ord::get_db_block]
set failures {}

# constraints that match nothing
# The constraints are read a second time with their warnings kept, because the flow reads them before this step and lets such warnings pass.
utl::redirectStringBegin
read_sdc $::env(PLACE_CHECK_SDC)
set messages [utl::redirectStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing).*$} $messages]
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] constraints match nothing: [join $unmatched {; }]"
}

# unconstrained endpoints
# check_setup also lists the pins that only a set_max_delay from a port without input delay times, so a pin fails only where no path reaches a required time.
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set report [utl::redirectStringEnd]
set untimed {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [get_property $pin slack_max] eq "INF"} {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  lappend failures "[llength $untimed] unconstrained endpoints: [join [lrange $untimed 0 9] { }]"
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "$name is turned [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $illegal] > 0} {
  lappend failures "[llength $illegal] macro faults: [join $illegal {; }]"
}

# supply pins and grid
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  lappend failures "[llength $floating] supply pins on no supply net: [join [lrange $floating 0 19] { }]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "place check: $failure"
  }
  error "[llength $failures] place checks failed"
}
puts "place checks: constraints all matched, every endpoint timed, [llength $macros] macros legal, supplies connected"
