source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)
file mkdir $view_dir

# one corner a session, since with several loaded the fast view takes the
# slow clock-to-output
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
read_db $build_dir/route.odb

# the functional constraints without the input driving cells, which would
# otherwise be counted into every arc of the view
set ::clock_tree_built 1
set sdc_in [open $::env(FLOW_SDC)]
set sdc_out [open $view_dir/view_$corner.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $view_dir/view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef

write_timing_model -library_name lane_aggregator_$corner $view_dir/lane_aggregator_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/lane_aggregator.lef
}
