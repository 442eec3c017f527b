foreach lef $::env(PLACE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# macros, keep-outs, pins and TopMetal1 straps; the cells are shown as their density in 30 um bins,
# since drawn one by one they make a picture of over a megabyte
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_heatmap Placement GridX 30
  gui::set_heatmap Placement GridY 30
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/Metal2" visible true
  gui::set_display_controls "Layers/Metal3" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
}
gui::show draw false
