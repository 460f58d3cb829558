source flow/config/$::env(FLOW_LEVEL).tcl
read_db $::env(FLOW_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(FLOW_IMAGE_ROUTING)]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} elseif {$image_density_map} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# cell outlines compress badly, so the picture narrows until it stays under 200 kB
foreach width {640 560 480 400 320} {
  save_image -area $area -width $width $::env(FLOW_PNG)
  if {[file size $::env(FLOW_PNG)] < 200000} {
    break
  }
}
exit
