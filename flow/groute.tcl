set flow_dir [file dirname [info script]]
set input_db $::env(FLOW_BUILD)/cts.odb
# port delays count from the built tree's mean arrival
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set block [ord::get_db_block]
propagate_clocks
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/route_legality.txt
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
tee -file $build_dir/reports/global_route.txt -quiet {report_worst_slack -max -digits 1}
tee -file $build_dir/reports/global_route.txt -append -quiet {report_tns -max -digits 1}
tee -file $build_dir/reports/global_route.txt -append -quiet {report_worst_slack -min -digits 1}

write_db $build_dir/groute.odb
write_def $build_dir/groute.def

# power grid on the placed design
# cells draw what timing gives them with the default activity, which reads
# above the workload's, and macros at least the specification's power
set ir_dir $build_dir/reports/ir_groute
set ir_power_file ""
source $flow_dir/ir.tcl
