source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Display controls need the GUI, which runs off screen here
proc draw {placement congestion width} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  save_image -width $width $placement

  set_routing_layers -signal $::signal_layers
  global_route -allow_congestion
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width $width $congestion
}

# The routed picture shows the signal and clock wires over the cells, with fillers and taps left out
proc draw_routed {picture width} {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width $width $picture
}

set picture [file normalize $::env(IMAGE_FILE)]
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
if {[info exists ::env(IMAGE_KIND)] && $::env(IMAGE_KIND) eq "routed"} {
  gui::show [list draw_routed $picture $width] false
} else {
  gui::show [list draw $picture [file rootname $picture]_congestion.png $width] false
}
