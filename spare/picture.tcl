source flow/settings.tcl
set image_width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 400}]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_PICTURE_DEF)
set block [ord::get_db_block]

# clusters over the control logic, over the datapath, and flop groups
set reach_file [open $::env(SPARE_REACH_REPORT)]
set report [read $reach_file]
close $reach_file
foreach {match prefix region} [regexp -all -inline -line {^  (spare_[cg]\d+)\s+(control|datapath|group)\s} $report] {
  set region_of($prefix) $region
}
array set region_group {control 0 datapath 2 group 1}
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[cg]\d+)_} [$inst getName] -> prefix]} {
    gui::highlight_inst [$inst getName] $region_group($region_of($prefix))
    incr count
  }
}
puts "picture: $count spare cells"

# cells, macros and the spares' own wires only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false

set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $image_width $::env(FLOW_PICTURE)
