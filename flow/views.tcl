source [file dirname [info script]]/settings.tcl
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
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(VIEW_DEF)

# the functional hand-off constraints without the input driving cells, which
# a view must not count into its arcs
set sdc_in [open $::env(VIEW_SDC)]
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
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name lane_aggregator_$corner $view_dir/lane_aggregator_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/lane_aggregator.lef

  # the block's routing layers blocked over the whole core, so that the
  # router takes no track between the block's own wires. The pins lie in the
  # core margin and stay open.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_rect [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
  }]
  set blocked ""
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    append blocked "    LAYER [$layer getName] ;\n      RECT $core_rect ;\n"
    if {[$layer getName] eq $top_routing_layer} break
  }
  set stream [open $view_dir/lane_aggregator.lef]
  set lef [read $stream]
  close $stream
  if {[regsub -line {^  OBS$} $lef "  OBS\n[string trimright $blocked]" lef] != 1} {
    error "no OBS section in $view_dir/lane_aggregator.lef"
  }
  set stream [open $view_dir/lane_aggregator.lef w]
  puts -nonewline $stream $lef
  close $stream
}
