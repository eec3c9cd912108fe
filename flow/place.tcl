set flow_dir [file dirname [info script]]
set input_db $::env(FLOW_BUILD)/scan.odb
source $flow_dir/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placement for the scan order
global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan_stitch.tcl

# a buffer at every port
# buffer_ports leaves out the ports that func mode holds constant, which
# switch in shift mode all the same, so those get one by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in [list $core_clock $apb_clock]} {
    continue
  }
  set net [$bterm getNet]
  set cells [lmap iterm [$net getITerms] {[$iterm getInst] getMaster}]
  if {[llength $cells] == 0 ||
      ([llength $cells] == 1 && [string match BUF* [[lindex $cells 0] getName]])} {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $name _ base
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -buffer_name ${base}_port_buffer -net_name ${base}_port_net]
  $buffer setDoNotTouch 1
}
check_supply_pins $block
check_constraints $build_dir/reports/check_setup_place.txt

# timing-driven placement
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/place_legality.txt
check_supply_pins $block
check_power_grid -net VDD -error_file $build_dir/reports/grid_VDD.txt
check_power_grid -net VSS -error_file $build_dir/reports/grid_VSS.txt

# reports
estimate_parasitics -placement
set report $build_dir/reports/place.txt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -max -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
report_scene_slacks $report
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/place_hold.txt

write_db $build_dir/place.odb
write_def $build_dir/place.def
