foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the top metals hold only the supply grid, which would hide the floorplan at this size
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
foreach layer {TopMetal1 TopMetal2 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
