# The router narrows a net with a non-default rule to the least width where it enters a pin. At the pad the
# whole trunk current flows through that piece, so every narrowed path of the trunk that is as long as the
# rule's width takes the rule again, as check-trunk judges it. Shorter pieces are via landings.
# A widened path can come too close to a neighbour. The router's checker finds those, the neighbours are
# routed again around the wide trunk, and a path that still breaks a rule after three rounds stays narrow.
set block [ord::get_db_block]

proc wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {lappend steps [list path [$decoder getLayer] [$decoder getWireType]]} \
      $odb::dbWireDecoder_JUNCTION {lappend steps [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]} \
      $odb::dbWireDecoder_SHORT {lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]} \
      $odb::dbWireDecoder_RULE {lappend steps [list rule [$decoder getRule]]} \
      $odb::dbWireDecoder_POINT {lappend steps [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]} \
      $odb::dbWireDecoder_POINT_EXT {lappend steps [list point_ext [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]} \
      $odb::dbWireDecoder_VIA {lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]} \
      $odb::dbWireDecoder_TECH_VIA {lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]} \
      $odb::dbWireDecoder_RECT {lappend steps [list rect {*}[$decoder getRect]]} \
      $odb::dbWireDecoder_ITERM {lappend steps [list iterm [$decoder getITerm]]} \
      $odb::dbWireDecoder_BTERM {lappend steps [list bterm [$decoder getBTerm]]} \
      default {error "trunk: wire step $op of [$net getName] is not handled"}
  }
  return $steps
}

# narrowed paths as {step index, layer rule, box of its points before the first via}
proc narrowed_paths {steps rule} {
  set paths {}
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $steps $index 0] ni {path junction short} || [lindex $steps [expr {$index + 1}] 0] eq "rule"} {
      continue
    }
    set layer_rule [$rule getLayerRule [lindex $steps $index end-1]]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set longest 0
    set previous {}
    set xs {}
    set ys {}
    for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
      set step [lindex $steps $next]
      if {[lindex $step 0] in {path junction short via tech_via}} {
        break
      }
      if {[lindex $step 0] in {point point_ext}} {
        set point [lrange $step 2 3]
        if {[llength $previous]} {
          set longest [expr {max($longest, abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]))}]
        }
        set previous $point
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs] && $longest >= [$layer_rule getWidth]} {
      lappend paths [list $index $layer_rule [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
    }
  }
  return $paths
}

# the wire written again with the given paths under their layer rules, and the junctions renumbered
proc write_wire {net steps paths} {
  set rules {}
  foreach path $paths {
    dict set rules [lindex $path 0] [lindex $path 1]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set ids {}
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set step_rule ""
    if {[lindex $steps [expr {$index + 1}] 0] eq "rule"} {
      set step_rule [lindex $steps [expr {$index + 1}] 1]
    } elseif {[dict exists $rules $index]} {
      set step_rule [dict get $rules $index]
    }
    switch [lindex $step 0] {
      path {
        lassign $step kind layer type
        if {$step_rule ne ""} {$encoder newPath $layer $type $step_rule} else {$encoder newPath $layer $type}
      }
      junction {
        lassign $step kind junction layer type
        if {$step_rule ne ""} {
          $encoder newPath [dict get $ids $junction] $type $step_rule
        } else {
          $encoder newPath [dict get $ids $junction] $type
        }
      }
      short {
        lassign $step kind junction layer type
        if {$step_rule ne ""} {
          $encoder newPathShort [dict get $ids $junction] $layer $type $step_rule
        } else {
          $encoder newPathShort [dict get $ids $junction] $layer $type
        }
      }
      rule {}
      point {dict set ids [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3]]}
      point_ext {dict set ids [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3] [lindex $step 4]]}
      via {dict set ids [lindex $step 1] [$encoder addVia [lindex $step 2]]}
      tech_via {dict set ids [lindex $step 1] [$encoder addTechVia [lindex $step 2]]}
      rect {$encoder addRect {*}[lrange $step 1 4]}
      iterm {$encoder addITerm [lindex $step 1]}
      bterm {$encoder addBTerm [lindex $step 1]}
    }
  }
  $encoder end
}

# markers of the router's checker that name a trunk net, as {other nets, box in database units}
proc trunk_markers {trunk report} {
  detailed_route -check_only -verbose 0 -output_drc $report
  set ::router_markers 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set nets {}
  foreach line [split [read [set channel [open $report]]] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set nets [lmap source $sources {
        if {![string match net:* $source]} continue
        string range $source 4 end
      }]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      incr ::router_markers
      set others {}
      foreach name $nets {
        if {$name ni $trunk} {
          lappend others $name
        }
      }
      if {[llength $others] < [llength $nets]} {
        lappend markers [list $others [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
      }
    }
  }
  close $channel
  return $markers
}

proc near {box marker distance} {
  lassign $box x0 y0 x1 y1
  lassign $marker mx0 my0 mx1 my1
  expr {$mx0 <= $x1 + $distance && $mx1 >= $x0 - $distance && $my0 <= $y1 + $distance && $my1 >= $y0 - $distance}
}

set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
    lappend trunk [$net getName]
  }
}
set report $::env(REPORTS_DIR)/5_route_trunk_drc.rpt
set reach [expr {2 * [[[ord::get_db_tech] findLayer Metal2] getSpacing]}]

for {set round 1} {$round <= 3} {incr round} {
  set widened {}
  foreach name $trunk {
    set net [$block findNet $name]
    set steps [wire_steps $net]
    set paths [narrowed_paths $steps [$net getNonDefaultRule]]
    if {[llength $paths]} {
      write_wire $net $steps $paths
      dict set widened $name [list $steps $paths]
    }
  }
  set markers [trunk_markers $trunk $report]
  puts "trunk: round $round, [tcl::mathop::+ 0 {*}[lmap {name entry} $widened {llength [lindex $entry 1]}]]\
    narrowed paths widened, [llength $markers] of $::router_markers markers at the trunk"
  if {![llength $markers] || $round == 3} {
    break
  }

  # neighbours routed again around the widened trunk
  set neighbours [lsort -unique [concat {*}[lmap marker $markers {lindex $marker 0}]]]
  if {![llength $neighbours]} {
    break
  }
  global_route -start_incremental
  foreach name $neighbours {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "trunk: [llength $neighbours] neighbours routed again: $neighbours"
  detailed_route -or_seed $::env(OR_SEED) -verbose 0
}

# paths that still meet a marker stay as the router left them
if {[llength $markers]} {
  foreach {name entry} $widened {
    lassign $entry steps paths
    set kept {}
    foreach path $paths {
      set clear 1
      foreach marker $markers {
        if {[near [lindex $path 2] [lindex $marker 1] [expr {[[lindex $path 1] getWidth] + $reach}]]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend kept $path
      }
    }
    if {[llength $kept] < [llength $paths]} {
      write_wire [$block findNet $name] $steps $kept
      puts "trunk: [expr {[llength $paths] - [llength $kept]}] paths of $name left narrow"
    }
  }
  set markers [trunk_markers $trunk $report]
  if {[llength $markers]} {
    error "trunk: [llength $markers] markers at the trunk remain, see $report"
  }
}
