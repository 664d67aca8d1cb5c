# Metal-only change on the routed chip: every clock gate's test enable (SCE) moves from the test_mode tree to
# the scan_en tree. Where a repeater of the test_mode tree feeds clock gates alone, its input moves instead, so
# that it serves the scan_en side and no cell is left without a load. No cell is added, removed, moved or sized.
source flow/buffer_loads.tcl
set_thread_count $::env(THREADS)
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set gate_master sg13g2_slgcp_1
set fanout_limit 8

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets of the repeater tree behind a port's input pad, each with its polarity against the port
proc tree_nets {block port} {
  set start ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      set start [[$pad findITerm p2c] getNet]
    }
  }
  if {$start eq ""} {
    error "no input pad on port $port"
  }
  set nets [dict create]
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    dict set nets [$net getName] $polarity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set flip [string match *_inv_* [[$inst getMaster] getName]]
        lappend queue [list [output_net $inst] [expr {$polarity ^ $flip}]]
      }
    }
  }
  return $nets
}

# a repeater whose loads, through further repeaters, are clock gates' SCE pins alone
proc feeds_gates_only {inst} {
  global gate_master
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_repeater $load]} {
      if {![feeds_gates_only $load]} {
        return 0
      }
    } elseif {[[$load getMaster] getName] ne $gate_master || [[$iterm getMTerm] getName] ne "SCE"} {
      return 0
    }
  }
  return 1
}


# highest routing level that a net's wire reaches
proc top_level {net} {
  set level 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# a routed wire as paths of {layer type items}, each item a point, via, rect, iterm or bterm
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path ""
  while 1 {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        if {$path ne ""} {
          lappend paths $path
        }
        set path [list [$decoder getLayer] [$decoder getWireType] {}]
      }
      4 {lset path 2 end+1 [list point {*}[$decoder getPoint]]}
      5 {lset path 2 end+1 [list point {*}[$decoder getPoint_ext]]}
      6 {lset path 2 end+1 [list via [$decoder getVia]]}
      7 {lset path 2 end+1 [list techvia [$decoder getTechVia]]}
      8 {lset path 2 end+1 [list rect {*}[$decoder getRect]]}
      9 {lset path 2 end+1 [list iterm [$decoder getITerm]]}
      10 {lset path 2 end+1 [list bterm [$decoder getBTerm]]}
      12 {break}
      default {error "wire of [[$wire getNet] getName]: opcode $opcode is not handled"}
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return $paths
}

# shapes of a path as {layer xmin ymin xmax ymax}, and its contacts: the ends of its wire, its vias' plates
# and its patches, where it must touch another path or a pin
proc path_geometry {path} {
  lassign $path layer type items
  set half [expr {[$layer getWidth] / 2}]
  set boxes {}
  set contacts {}
  set previous ""
  set ends {}
  foreach item $items {
    switch [lindex $item 0] {
      point {
        lassign $item - x y
        set extension [expr {[llength $item] > 3 ? [lindex $item 3] : $half}]
        set reach [expr {max($half, $extension)}]
        lappend ends [list [$layer getName] [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
        if {$previous ne ""} {
          lassign $previous px py
          lappend boxes [list [$layer getName] [expr {min($x, $px) - $reach}] [expr {min($y, $py) - $reach}] \
            [expr {max($x, $px) + $reach}] [expr {max($y, $py) + $reach}]]
        }
        set previous [list $x $y]
      }
      via - techvia {
        lassign $previous x y
        foreach box [[lindex $item 1] getBoxes] {
          set plate [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          lappend boxes $plate
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend contacts $plate
          }
        }
        set layer [[lindex $item 1] getTopLayer]
        set previous ""
      }
      rect {
        lassign $item - x1 y1 x2 y2
        lassign $previous x y
        set patch [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        lappend boxes $patch
        lappend contacts $patch
      }
    }
  }
  if {[llength $ends]} {
    lappend contacts [lindex $ends 0] [lindex $ends end]
  }
  return [list $boxes $contacts]
}

proc overlap {a b} {
  lassign $a la ax1 ay1 ax2 ay2
  lassign $b lb bx1 by1 bx2 by2
  return [expr {($la eq $lb || $la eq "*" || $lb eq "*") && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Cuts the branch that served a pin which has left the net: a path goes once one of its contacts no longer
# touches a remaining path or pin, where it did before. The cut stops at the layers that the change may use,
# so that the rest of the branch stays as an open stub. Returns the layers of the shapes removed.
proc cut_branch {net} {
  set wire [$net getWire]
  set paths [wire_paths $wire]
  set count [llength $paths]
  set geometry [lmap path $paths {path_geometry $path}]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list * [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # A metal patch lies on the path that it widens, so it holds up no other path.
  set patches [lmap path $paths {expr {[lsearch -index 0 [lindex $path 2] rect] >= 0}}]
  # paths above the change's layers stay, and so do the paths that touch them, or their plates would be too small
  set high [lmap item $geometry {above_top [lindex $item 0]}]
  set anchored {}
  for {set index 0} {$index < $count} {incr index} {
    set touching [lindex $high $index]
    for {set other 0} {$other < $count && !$touching} {incr other} {
      if {$other != $index && [lindex $high $other]} {
        foreach box [lindex $geometry $index 0] {
          if {[touches_box [lindex $geometry $other 0] $box]} {
            set touching 1
          }
        }
      }
    }
    lappend anchored $touching
  }
  # what each contact touches
  set touches {}
  for {set index 0} {$index < $count} {incr index} {
    set row {}
    foreach contact [lindex $geometry $index 1] {
      set pinned 0
      foreach pin $pins {
        if {[overlap $contact $pin]} {
          set pinned 1
          break
        }
      }
      set others {}
      for {set other 0} {$other < $count} {incr other} {
        if {$other == $index || [lindex $patches $other]} {
          continue
        }
        foreach box [lindex $geometry $other 0] {
          if {[overlap $contact $box]} {
            lappend others $other
            break
          }
        }
      }
      lappend row [list $pinned $others]
    }
    lappend touches $row
  }
  # contacts that a pin which has left the net held are free from the start
  set kept [lrepeat $count 1]
  set changed 1
  while {$changed} {
    set changed 0
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $kept $index]} {
        continue
      }
      foreach contact [lindex $touches $index] original [lindex $geometry $index 1] {
        lassign $contact pinned others
        if {$pinned} {
          continue
        }
        set live [llength [lmap other $others {expr {[lindex $kept $other] ? $other : [continue]}}]]
        if {!$live && ([llength $others] || [pin_left $original]) && ![lindex $anchored $index]} {
          lset kept $index 0
          set changed 1
          break
        }
      }
    }
  }
  # A kept wire that hangs from a path above the change's layers and is below its layer's minimum area gets back
  # the shortest chain of cut paths that ends in a wire meeting the minimum area alone.
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $high $index] || ![lindex $anchored $index] || ![small_wire [lindex $paths $index] [lindex $geometry $index 0]]} {
      continue
    }
    set from [dict create $index -1]
    set queue [list $index]
    set found -1
    while {[llength $queue] && $found < 0} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach box [lindex $geometry $current 0] {
        for {set next 0} {$next < $count} {incr next} {
          if {[lindex $kept $next] || [dict exists $from $next] || [pin_left_any [lindex $geometry $next 0]]
              || ![touches_box [lindex $geometry $next 0] $box]} {
            continue
          }
          dict set from $next $current
          if {[lindex $paths $next 2 1 0] eq "point" && ![small_wire [lindex $paths $next] [lindex $geometry $next 0]]} {
            set found $next
            break
          }
          lappend queue $next
        }
        if {$found >= 0} {
          break
        }
      }
    }
    for {set step $found} {$step >= 0 && $step != $index} {set step [dict get $from $step]} {
      lset kept $step 1
    }
  }

  # the kept paths, written again as they were
  set removed {}
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths keep $kept geometry_of $geometry {
    if {!$keep} {
      foreach box [lindex $geometry_of 0] {
        lappend removed [lindex $box 0]
      }
      continue
    }
    lassign $path layer type items
    $encoder newPath $layer $type
    foreach item $items {
      switch [lindex $item 0] {
        point {$encoder addPoint {*}[lrange $item 1 end]}
        via {$encoder addVia [lindex $item 1]}
        techvia {$encoder addTechVia [lindex $item 1]}
        rect {$encoder addRect {*}[lrange $item 1 end]}
        iterm {$encoder addITerm [lindex $item 1]}
        bterm {$encoder addBTerm [lindex $item 1]}
      }
    }
  }
  $encoder end
  return $removed
}

# whether any of the shapes lies above the top layer of the change
proc above_top {boxes} {
  global top_level
  set tech [[ord::get_db] getTech]
  foreach box $boxes {
    if {[[$tech findLayer [lindex $box 0]] getRoutingLevel] > $top_level} {
      return 1
    }
  }
  return 0
}

# a wire of one segment below its layer's minimum area
proc small_wire {path boxes} {
  set tech [[ord::get_db] getTech]
  if {[llength $boxes] != 1 || [lindex $path 2 1 0] ne "point"} {
    return 0
  }
  return [expr {[box_area [lindex $boxes 0]] < [[$tech findLayer [lindex $boxes 0 0]] getArea]}]
}

proc touches_box {boxes box} {
  foreach other $boxes {
    if {[overlap $other $box]} {
      return 1
    }
  }
  return 0
}

proc box_area {box} {
  lassign $box layer x1 y1 x2 y2
  return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}

# whether any of the shapes lay on a pin that has left its net
proc pin_left_any {boxes} {
  foreach box $boxes {
    if {[pin_left $box]} {
      return 1
    }
  }
  return 0
}

# whether a contact lay on a pin that has left its net
proc pin_left {contact} {
  global moved_pin_boxes
  foreach pin $moved_pin_boxes {
    if {[overlap $contact $pin]} {
      return 1
    }
  }
  return 0
}

set test_nets [tree_nets $block test_mode]
set scan_nets [tree_nets $block scan_en]
puts "eco: test_mode tree of [dict size $test_nets] nets, scan_en tree of [dict size $scan_nets] nets"

# pins to move: each gate's SCE, or the input of the highest repeater that feeds gates alone
set gates 0
set moves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} {
    continue
  }
  incr gates
  set pin [$inst findITerm SCE]
  if {![dict exists $test_nets [[$pin getNet] getName]]} {
    error "[$inst getName]/SCE is not on the test_mode tree"
  }
  set source [driver [$pin getNet]]
  while {$source ne "" && [is_repeater $source] && [feeds_gates_only $source]} {
    set pin [input_pin $source]
    set source [driver [$pin getNet]]
  }
  if {[lsearch -exact $moves $pin] < 0} {
    lappend moves $pin
  }
}
puts "eco: $gates clock gates, [llength $moves] pins to move"

# A moved pin joins the nearest scan_en net of its polarity that stays within the fanout limit and whose wire
# lies on the layers that the change may use, since that net is routed again in full.
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set low_nets {}
foreach name [lsort [dict keys $scan_nets]] {
  if {[top_level [$block findNet $name]] <= $top_level} {
    lappend low_nets $name
  }
}
puts "eco: [llength $low_nets] scan_en nets lie on $top_layer and below"
set added [dict create]
set plan {}
set cut {}
set routed {}
set moved_pin_boxes {}
foreach pin $moves {
  set old [$pin getNet]
  set polarity [dict get $test_nets [$old getName]]
  lassign [pin_center $pin] x y
  set best ""
  set best_distance 0
  foreach name $low_nets {
    if {[dict get $scan_nets $name] != $polarity} {
      continue
    }
    set net [$block findNet $name]
    set extra [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    if {[loads $net] + $extra >= $fanout_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [pin_center $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no scan_en net of polarity $polarity has room for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  dict incr added [$best getName]
  lappend plan [list [[$pin getInst] getName]/[[$pin getMTerm] getName] [[[$pin getInst] getMaster] getName] \
    $polarity [$old getName] [$best getName] [expr {$best_distance / 1000.0}]]
  set box [$pin getBBox]
  lappend moved_pin_boxes [list * [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $pin disconnect
  $pin connect $best
  if {[lsearch -exact $cut $old] < 0} {
    lappend cut $old
  }
  if {[lsearch -exact $routed $best] < 0} {
    lappend routed $best
  }
}
check_buffer_loads $block

# test_mode nets keep their wires but for the branches to the pins that left them
set removed_layers [dict create]
foreach net $cut {
  set removed [cut_branch $net]
  foreach layer $removed {
    dict incr removed_layers $layer
  }
  puts "eco: [$net getName]: [llength $removed] shapes cut ([lsort -unique $removed])"
}
set tech [[ord::get_db] getTech]
foreach layer [dict keys $removed_layers] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level > $top_level} {
    error "a cut branch has shapes on $layer, above $top_layer"
  }
}

# The router moves neighbouring wires of any net that it may route. Every other routed net is held as special
# wiring while the changed nets are routed, and gets its own wire back afterwards.
foreach net $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $routed $net] >= 0} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco: [llength $held] nets held, [llength $routed] nets to route"

# route the changed nets on the layers that the change may use
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1
if {![file exists $::env(ECO_DRC_REPORT)]} {
  error "the router wrote no violation report $::env(ECO_DRC_REPORT)"
}
set violations [regexp -all -line {^\s*violation type} [read [open $::env(ECO_DRC_REPORT)]]]
if {$violations} {
  error "$violations routing violations after the change, listed in $::env(ECO_DRC_REPORT)"
}

# held nets back to their own wires
foreach item $held {
  lassign $item net wire
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] was not routed"
  }
  if {[top_level $net] > $top_level} {
    error "[$net getName] was routed above $top_layer"
  }
}

set report [open $::env(ECO_REPORT) w]
puts $report "pin\tcell\tpolarity\tfrom\tto\tdistance_um"
foreach row $plan {
  puts $report [join $row \t]
}
puts $report ""
puts $report "cut nets: [llength $cut], shapes removed by layer: $removed_layers"
puts $report [join [lsort [lmap net $cut {$net getName}]] " "]
puts $report "routed nets: [llength $routed]"
puts $report [join [lsort [lmap net $routed {$net getName}]] " "]
close $report
puts "eco: [llength $plan] pins moved, [llength $cut] nets cut, [llength $routed] nets routed again"
write_db $::env(ECO_DB)
