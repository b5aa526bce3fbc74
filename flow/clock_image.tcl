# Picture of the routed clock network (run in openroad, QT_QPA_PLATFORM=offscreen)

set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(RAB_BUILD)] ? $::env(RAB_BUILD) : "build/rab"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $build/final.def
file mkdir $build/images

# Display controls work only inside the viewer, which runs here without a window.
proc save_clock_view {} {
  global build
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -width 1400 $build/images/final_clock.png
}
gui::show save_clock_view false
