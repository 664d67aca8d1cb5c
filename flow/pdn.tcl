source flow/supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_side [expr {double([$core dx]) / $dbu}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# widths
set row_height 3.78
# Metal1 rails reach the grid only at the top straps, so a pitch of ten rows keeps their current and drop low
set top_pitch [expr {10 * $row_height}]
set metal5_pitch [expr {8 * $row_height}]
set ring_width [ring_width $core_side]
set ring_spacing [top_spacing $ring_width $::ring_least_spacing]
# a strap is at least as wide as the layer's own width and the generated via to the layer above
proc least_width {layer cut} {
  set tech [ord::get_db_tech]
  expr {max([[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron]), [dict get $::supply_vias $cut])}
}
set topmetal1_width [strap_width TopMetal1 $top_pitch $core_side [least_width TopMetal1 TopVia2]]
set topmetal2_width [strap_width TopMetal2 $top_pitch $core_side [least_width TopMetal2 TopVia2]]
# the router's grid builder placed no TopVia1 where a Metal5 strap was not wider than the TopMetal1 strap it meets
set metal5_width [strap_width Metal5 $metal5_pitch $core_side [expr {max([least_width Metal5 TopVia1], $topmetal1_width + 0.1)}]]
puts [format "grid: ring %.2f um spaced %.2f, TopMetal1 %.2f, TopMetal2 %.2f every %.2f, Metal5 %.2f every %.2f um" \
  $ring_width $ring_spacing $topmetal1_width $topmetal2_width $top_pitch $metal5_width $metal5_pitch]

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $::ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $top_pitch -offset [expr {$top_pitch / 2}] \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $top_pitch -offset [expr {$top_pitch / 2}] \
  -spacing [top_spacing $topmetal2_width 2.0] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps cross every macro's Metal4 supply pins and join the TopMetal1 straps above. They stay inside
# the macro, because a strap past its edge blocks the via stacks of the first rails beside it, which were then
# fed only from their far ends (the worst drop and rail current of the chip).
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 2}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
