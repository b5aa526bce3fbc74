# Layout pictures of a stage from its DEF (run in openroad, QT_QPA_PLATFORM=offscreen)

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(RAB_BUILD)] ? $::env(RAB_BUILD) : "build/rab"}]
set stage [expr {[info exists ::env(RAB_STAGE)] ? $::env(RAB_STAGE) : "3_place"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $build/$stage.def
file mkdir $build/images

# The router's congestion map needs a global route in this session, so it is drawn
# only once the cells are placed.
set placed [expr {$stage ne "2_floorplan"}]
if {$placed} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -allow_congestion
}

# Display controls work only inside the viewer, which runs here without a window.
proc save_views {} {
  global build stage placed
  set width 800
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -width $width $build/images/$stage.png

  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -width $width $build/images/${stage}_grid.png

  if {$placed} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width $width $build/images/${stage}_congestion.png
  }
}
gui::show save_views false
