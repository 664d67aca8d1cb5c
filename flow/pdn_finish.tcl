set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set narrow_width [expr {9 * $dbu}]
set wide [expr {5 * $dbu}]
set wide_space [expr {5 * $dbu}]
set wide_run [expr {50 * $dbu}]

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the TopMetal2 side of the core ring nearest a pad
proc ring_side {net pad_box} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $pad_box x0 y0 x1 y1
  set best ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING" || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set box [box_list $sbox]
      set distance [expr {$y1 <= [$core yMin] ? $y0 - [lindex $box 1] : [lindex $box 3] - $y1}]
      set distance [expr {abs($distance)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $box]
      }
    }
  }
  lindex $best 1
}

# a TopVia2 array that fills a box, with as many cuts as fit inside the least enclosure
proc top_via {swire box} {
  lassign $box x0 y0 x1 y1
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set cut 900
  set pitch 1960
  set enclosure 500
  set columns [expr {int(($x1 - $x0 - 2 * $enclosure - $cut) / $pitch) + 1}]
  set rows [expr {int(($y1 - $y0 - 2 * $enclosure - $cut) / $pitch) + 1}]
  if {$columns < 1 || $rows < 1} {
    error "supply: no TopVia2 fits in [expr {($x1 - $x0) / 1000.0}] by [expr {($y1 - $y0) / 1000.0}] um"
  }
  set name "inb_topvia2_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set x_enclosure [expr {($x1 - $x0 - $columns * $pitch + $pitch - $cut) / 2}]
    set y_enclosure [expr {($y1 - $y0 - $rows * $pitch + $pitch - $cut) / 2}]
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# the widest gap inside a span that keeps clear of the grid's TopMetal1, whose vias a feed must not meet
proc free_span {x0 x1 y0 y1} {
  set spacing [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set blocked {}
  foreach other [[ord::get_db_block] getNets] {
    if {[$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        lassign [box_list $sbox] bx0 by0 bx1 by1
        if {$bx1 + $spacing > $x0 && $bx0 - $spacing < $x1 && $by1 > $y0 && $by0 < $y1} {
          lappend blocked [list [expr {$bx0 - $spacing}] [expr {$bx1 + $spacing}]]
        }
      }
    }
  }
  set best [list $x0 $x0]
  set start $x0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$x1 - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $x1]
  }
  return $best
}

# North and south supply pads feed the core ring directly, like the straps that join the ring to the pad ring
# on the west and east sides. VDD is the outer ring and leaves its pad on TopMetal2. VSS must pass under the
# VDD ring, so it leaves on TopMetal1 and goes up to its ring through TopVia2.
set feed_width [expr {30 * $dbu}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set pad_box [box_list [$inst getBBox]]
  lassign $pad_box pad_x0 pad_y0 pad_x1 pad_y1
  if {$pad_y1 > [$core yMin] && $pad_y0 < [$core yMax]} {
    continue
  }
  set south [expr {$pad_y1 <= [$core yMin]}]
  set pin [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [[$inst findITerm $pin] getNet]
  set layer [expr {$pin eq "vdd" ? "TopMetal2" : "TopMetal1"}]

  set pin_box ""
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      set rect [$shape getBox]
      $transform apply $rect
      # the pad's own rail band, not the bond-side pin
      if {[[$shape getTechLayer] getName] eq $layer && [$rect dy] > 10 * $dbu} {
        set pin_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  if {$pin_box eq ""} {
    error "supply: [$inst getName] has no $pin band on $layer"
  }
  set ring [ring_side $net $pad_box]
  if {$ring eq ""} {
    error "supply: no $layer ring side of [$net getName] near [$inst getName]"
  }
  set other [$block findNet [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]]
  set other_ring [ring_side $other $pad_box]
  if {$layer eq "TopMetal2" && ([lindex $other_ring 1] < [lindex $ring 1]) == $south} {
    error "supply: the [$other getName] ring lies between [$inst getName] and its own ring"
  }
  if {$south} {
    set y0 [lindex $pin_box 1]
    set y1 [lindex $ring 3]
  } else {
    set y0 [lindex $ring 1]
    set y1 [lindex $pin_box 3]
  }

  set centre [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
  set x0 [expr {$centre - $feed_width / 2}]
  set x1 [expr {$centre + $feed_width / 2}]
  if {$layer eq "TopMetal1"} {
    lassign [free_span [expr {$pad_x0 + 5 * $dbu}] [expr {$pad_x1 - 5 * $dbu}] $y0 $y1] free_x0 free_x1
    if {$free_x1 - $free_x0 < 5 * $dbu} {
      error "supply: no room for a TopMetal1 feed at [$inst getName]"
    }
    set x0 $free_x0
    set x1 [expr {min($free_x1, $free_x0 + $feed_width)}]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  if {$layer eq "TopMetal1"} {
    top_via $swire [list $x0 [lindex $ring 1] $x1 [lindex $ring 3]]
  }
  puts [format "supply: %s on the %s side feeds the %s ring on %s, %.2f um wide" [$inst getName] \
    [expr {$south ? "south" : "north"}] [$net getName] $layer [expr {double($x1 - $x0) / $dbu}]]
}

# TopMetal2 lines wider than 5 um that run side by side over 50 um keep 5 um apart (TM2.bR). The straps that
# join the ring to the pad ring take the pad rail's width, and two of them meet that way where a pad sits at
# the corner of the ring. Those are narrowed to 9 um and their vias placed again.
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $topmetal2 && [$sbox getWireShapeType] eq "STRIPE"
          && [$sbox getDX] > [$sbox getDY] && [$sbox getDY] > $wide} {
        lappend straps [list $net $swire $sbox [box_list $sbox]]
      }
    }
  }
}
set narrow {}
foreach first $straps {
  foreach second $straps {
    if {[lindex $first 0] eq [lindex $second 0]} {
      continue
    }
    lassign [lindex $first 3] ax0 ay0 ax1 ay1
    lassign [lindex $second 3] bx0 by0 bx1 by1
    set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    if {$gap >= 0 && $gap < $wide_space && $run > $wide_run} {
      dict set narrow [lindex $first 2] $first
    }
  }
}
dict for {sbox strap} $narrow {
  lassign $strap net swire sbox box
  lassign $box x0 y0 x1 y1
  set vias {}
  foreach shape [$swire getWires] {
    if {![$shape isVia] || [$shape getBlockVia] eq "NULL" || [[[$shape getBlockVia] getTopLayer] getName] ne "TopMetal2"} {
      continue
    }
    lassign [box_list $shape] vx0 vy0 vx1 vy1
    if {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1} {
      lappend vias $shape [list $vx0 $vy0 $vx1 $vy1]
    }
  }
  set middle [expr {($y0 + $y1) / 2}]
  set new_y0 [expr {$middle - $narrow_width / 2}]
  set new_y1 [expr {$middle + $narrow_width / 2}]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $topmetal2 $x0 $new_y0 $x1 $new_y1 STRIPE

  foreach {via via_box} $vias {
    odb::dbSBox_destroy $via
    top_via $swire [list [lindex $via_box 0] $new_y0 [lindex $via_box 2] $new_y1]
  }
  puts [format "supply: %s TopMetal2 strap at x %.2f to %.2f um, y %.2f um narrowed from %.2f to 9 um, %d vias placed again" \
    [$net getName] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($middle) / $dbu}] \
    [expr {double($y1 - $y0) / $dbu}] [expr {[llength $vias] / 2}]]
}

# The grid builder leaves the first rails above a macro's pin-edge halo without via stacks, and the cells
# there were fed along the rail from its far end. Each such rail gets the stack of the other rails wherever
# a TopMetal1 strap of its net crosses it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [box_list [$inst getBBox]]
  }
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set rails {}
  set straps {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[$sbox getBlockVia] ne "NULL"} {
          dict lappend stacks [join [$sbox getViaXY] ,] [$sbox getBlockVia]
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [box_list $sbox]
      } elseif {$layer eq "TopMetal1" && [$sbox getWireShapeType] eq "STRIPE" && [$sbox getDY] > [$sbox getDX]} {
        lappend straps [box_list $sbox]
      }
    }
  }

  # the vias of one full stack under a core strap, from Metal1 to TopMetal1
  set strap_centres {}
  foreach strap $straps {
    dict set strap_centres [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}] 1
  }
  set stack {}
  set rail_vias {}
  dict for {point vias} $stacks {
    set layers [lsort [lmap via $vias {[$via getBottomLayer] getName}]]
    if {"Metal1" in $layers} {
      dict set rail_vias $point 1
    }
    if {![llength $stack] && [dict exists $strap_centres [lindex [split $point ,] 0]]
        && $layers eq [lsort {Metal1 Metal2 Metal3 Metal4 Metal5}]} {
      set stack $vias
    }
  }
  if {![llength $stack]} {
    error "supply: no via stack of [$net getName] from Metal1 to TopMetal1 to copy"
  }

  set added 0
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
    set y [expr {($rail_y0 + $rail_y1) / 2}]
    foreach strap $straps {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      set x [expr {($strap_x0 + $strap_x1) / 2}]
      if {$strap_x0 < $rail_x0 || $strap_x1 > $rail_x1 || $y < $strap_y0 || $y > $strap_y1 || [dict exists $rail_vias "$x,$y"]} {
        continue
      }
      set inside 0
      foreach macro $macros {
        lassign $macro macro_x0 macro_y0 macro_x1 macro_y1
        if {$strap_x1 > $macro_x0 && $strap_x0 < $macro_x1 && $rail_y1 > $macro_y0 && $rail_y0 < $macro_y1} {
          set inside 1
        }
      }
      if {$inside} {
        continue
      }
      foreach via $stack {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      incr added
    }
  }
  puts "supply: $added via stacks added on [$net getName] rails that the grid left without them"
}
