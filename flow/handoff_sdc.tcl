source [file dirname [info script]]/settings.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set_thread_count $::env(FLOW_THREADS)
file mkdir $out_dir

# one corner a session, as sign-off reads the constraints
array set view_tag {slow SS typical TT fast FF}
set tag $view_tag($corner)
foreach vt $vt_tags {
  foreach group {AO_ OA_ SIMPLE_} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_${tag}_nldm_211120.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(VIEW_DEF)

# parasitics ahead of the constraints, so that the port budgets count from
# the extracted tree
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out_dir/${mode}_$corner.sdc

# clock arrival at every register
set stream [open $out_dir/${mode}_$corner.arrivals w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $stream "mean $name [format %.4f [mean_clock_arrival $name]]"
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    puts $stream [format "pin %s %s %.4f %.4f" $name [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $stream
