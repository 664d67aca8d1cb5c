source flow/supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas of the synthesized netlist
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is sized for the finished layout, whose scan flops, clock trees, port buffers and repair add to
# the synthesized cells. FINAL_CELL_AREA is the cell area of the last routed layout.
set final_cell_area $::env(FINAL_CELL_AREA)
set site_width 0.48
set row_height 3.78
set core_side [snap_up [expr {sqrt(($final_cell_area + $macro_area) / ($::env(UTILIZATION) / 100.0))}] $site_width]

set ring_width [ring_width $core_side]
set pad_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set margin [expr {$pad_offset + $::env(IO_LENGTH) + $::env(PAD_RING_GAP) + [ring_band $ring_width]}]
set core_x [snap_up $margin $site_width]
set core_y [snap_up $margin $row_height]
set die_side [snap_up [expr {$core_side + 2.0 * max($core_x, $core_y)}] $site_width]

set ::env(DIE_AREA) "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]"

puts [format "floorplan: cells %.0f um2 synthesized, %.0f um2 in the finished layout, macros %.0f um2, core side %.2f um at %s%%, ring %.1f um, die side %.2f um, pad rows %.1f um in" \
  $cell_area $final_cell_area $macro_area $core_side $::env(UTILIZATION) $ring_width $die_side $pad_offset]
