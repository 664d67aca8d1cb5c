# the die, the macros and the wires of some nets, as rectangles in um for a picture
read_db $::env(SHAPES_DB)
set block [ord::get_db_block]
set out [open $::env(SHAPES_FILE) w]
set die [$block getDieArea]
puts $out "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set group 0
foreach names [list $::env(SHAPES_NETS) $::env(SHAPES_MORE_NETS)] {
  incr group
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "no routed net $name"
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      puts $out "net$group $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
