# The router narrows a net with a non-default rule to the least width where it enters a pin. At the pad the
# whole trunk current flows through that piece, so the trunk's wires are written again with every run of
# wire at the rule's width, and only pieces shorter than twice that width, which are via landings, kept narrow.
set block [ord::get_db_block]

proc widen_trunk {net rule} {
  # the wire as a list of steps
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

  # a path without a rule is a narrowed one; it takes the rule unless all its pieces are short
  set widened 0
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set kind [lindex $steps $index 0]
    if {$kind ni {path junction short} || [lindex $steps [expr {$index + 1}] 0] eq "rule"} {
      continue
    }
    set layer [lindex $steps $index end-1]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set longest 0
    set previous {}
    for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
      set step [lindex $steps $next]
      if {[lindex $step 0] in {path junction short}} {
        break
      }
      if {[lindex $step 0] in {via tech_via}} {
        break
      }
      if {[lindex $step 0] in {point point_ext}} {
        set point [lrange $step 2 3]
        if {[llength $previous]} {
          set longest [expr {max($longest, abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]))}]
        }
        set previous $point
      }
    }
    if {$longest >= 2 * [$layer_rule getWidth]} {
      set steps [linsert $steps [expr {$index + 1}] [list rule $layer_rule]]
      incr count
      incr widened
    }
  }

  # written again, with the junctions renumbered
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set ids {}
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set step_rule [expr {[lindex $steps [expr {$index + 1}] 0] eq "rule" ? [lindex $steps [expr {$index + 1}] 1] : ""}]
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
  return $widened
}

set widened 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
    incr widened [widen_trunk $net $rule]
  }
}
puts "trunk: $widened narrowed paths of the trunk widened to its rule"
