foreach lef $::env(PLACE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placement density, macros and TopMetal1 straps as in the release picture, without the routed wires, and the
# cells that the ECO added highlighted
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_heatmap Placement GridX 30
  gui::set_heatmap Placement GridY 30
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
  gui::clear_selections
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
}
gui::show draw false
