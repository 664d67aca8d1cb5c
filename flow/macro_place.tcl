set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.48
set row_height 3.78

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# macros sit on the site and row grid of the core, so rows are cut cleanly. Pins are on the bottom edge in R0
proc put_macro {inst x y orientation} {
  upvar core_left core_left core_bottom core_bottom site_width site_width row_height row_height
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # the halo is given in the macro's own frame, where the pins are on the bottom edge, and turns with it
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_edge [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
  set other_edge [expr {round($::env(MACRO_HALO) * $dbu)}]
  odb::dbBox_create $inst $other_edge $pin_edge $other_edge $other_edge
}

# bank of history macros and coefficients, north-west
set bank_left [expr {$core_left + $::env(MACRO_EDGE_MARGIN)}]
set coef [find_macro *u_coef*]
lassign [macro_size $coef] coef_width coef_height
set y [expr {$core_top - $::env(MACRO_EDGE_MARGIN) - $coef_height}]
put_macro $coef $bank_left $y R0

set top $y
foreach {upper lower} {{0 1} {2 3} {4 5} {6 7}} {
  set y [expr {$top - $::env(MACRO_CHANNEL)}]
  foreach pair [list $upper $lower] orientation {MX R0} {
    set x $bank_left
    foreach index $pair {
      set hist [find_macro *u_hist_${index}*]
      lassign [macro_size $hist] width height
      if {$orientation eq "MX"} {
        set row_y [expr {$y - $height}]
      } else {
        set row_y [expr {$y - $::env(MACRO_STACK_GAP) - $height}]
      }
      put_macro $hist $x $row_y $orientation
      set x [expr {$x + $width + $::env(MACRO_ROW_GAP)}]
    }
    set y $row_y
  }
  set top $y
}

# working buffers and erasure map along the south edge, pins facing north
set x [expr {$core_left + $::env(BUFFER_ROW_X)}]
foreach pattern {*u_wb_0* *u_wb_1* *u_ers*} {
  set buffer [find_macro $pattern]
  lassign [macro_size $buffer] width height
  put_macro $buffer $x $core_bottom MX
  set x [expr {$x + $width + $::env(MACRO_ROW_GAP)}]
}

# every macro is placed here
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
