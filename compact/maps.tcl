source [file dirname [info script]]/../flow/settings.tcl
set image_width [expr {[info exists ::env(MAPS_WIDTH)] ? $::env(MAPS_WIDTH) : 400}]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(MAPS_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# instances and macros only, under one heat map at a time
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false

# 2.16 um bins, eight rows, so that a channel's rows show
foreach {map name file} {Placement "Heat Maps/Placement Density" density RUDY "Heat Maps/Estimated Congestion (RUDY)" rudy} {
  gui::set_heatmap $map GridX 2.16
  gui::set_heatmap $map GridY 2.16
  gui::set_heatmap $map ShowLegend 1
  gui::set_display_controls $name visible true
  gui::set_heatmap $map rebuild
  save_image -area $area -width $image_width $::env(MAPS_OUT)_$file.png
  gui::set_display_controls $name visible false
}
