set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows stop at each macro's halo, which is 10 um on the pin edge and 40 um elsewhere
cut_rows -halo_width_x 0 -halo_width_y 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set below [$halo yMin]
  set above [$halo yMax]
  if {[$inst getOrient] eq "MX"} {
    lassign [list $above $below] below above
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + $above}]
}
