set flow_dir [file dirname [info script]]
set input_db $::env(FLOW_BUILD)/groute.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set block [ord::get_db_block]
propagate_clocks
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route again, as the guides of the repaired design
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# detailed route
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/route_drc.rpt -or_seed $place_seed

# fill in every threshold flavour, whose implants differ
set fill_cells {}
foreach vt $vt_tags {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose -report_file_name $build_dir/reports/route_legality.txt
check_supply_pins $block
check_power_grid -net VDD -error_file $build_dir/reports/grid_VDD.txt
check_power_grid -net VSS -error_file $build_dir/reports/grid_VSS.txt
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/route.v

# router markers
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set stream [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
set report $build_dir/reports/route.txt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -max -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
report_scene_slacks $report
tee -file $report -append -quiet {report_tns -min -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/route_hold.txt
set leads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend leads [macro_lead $inst]
  }
}
set lead [tcl::mathfunc::min {*}$leads]
set stream [open $report a]
puts $stream [format "macro clock lead at the fast corner: %.1f to %.1f ps" \
  $lead [tcl::mathfunc::max {*}$leads]]
puts $stream "router violations: $violations"
close $stream
if {$violations > 0} {
  error "$violations router violations remain, see reports/route_drc.rpt"
}
if {$lead < $macro_clock_lead_min} {
  error [format "a macro clock leads its drivers by %.1f ps, under %.0f ps" $lead $macro_clock_lead_min]
}
