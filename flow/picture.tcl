source [file dirname [info script]]/settings.tcl
set image_width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 600}]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_PICTURE_DEF)

# cells, macros and pins without the grid
save_image -width $image_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option [list "Misc/Detailed view" true] \
  $::env(FLOW_PICTURE)
