source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 2}]

# libraries of one corner, by file
array set corner_tag {slow SS typical TT fast FF}
set files_read {}
proc read_corner {corner} {
  global platform_dir vt_tags macro_masters corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_tags {
    foreach group {AO_ OA_ SIMPLE_} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_${tag}_nldm_211120.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  foreach file $files {
    if {$file ni $::files_read} {
      lappend ::files_read $file
      read_liberty $file
    }
  }
  return $files
}

# a view written with the slow corner loaded beside its own, as the flow
# must not write it
set files [read_corner $corner]
set slow_files [read_corner slow]
read_verilog $::env(VIEWS_NETLIST)
link_design $design
set sdc_in [open $::env(VIEWS_SDC)]
set sdc_out [open $out.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out.sdc
define_scene slow -liberty $slow_files
define_scene $corner -liberty $files
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
write_timing_model -scene $corner -library_name lane_aggregator_$corner $out.lib
