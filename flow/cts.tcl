set flow_dir [file dirname [info script]]
set input_db $::env(FLOW_BUILD)/place.odb
source $flow_dir/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros off the tree
# the macros join the tree once it is built, on branches of their own near
# its root, so that they are clocked ahead of the registers that drive them
# and their 50 ps of hold is met by skew rather than by buffers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# clock tree
# the platform prices clock wires at 51 ohm/um, while the trunks run on M5 at 19
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter
propagate_clocks
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# macro clock branches
# a macro's clock pin loads a net as much as forty registers, so each macro
# gets a buffer at its pin, and those of one lane share a lane buffer fed
# from the net behind the root buffer of the tree
set port_net [[$block findBTerm $core_clock] getNet]
set root_net {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_net eq {}} {
  error "no root buffer on $core_clock"
}
set lane_master [[ord::get_db] findMaster $macro_lane_buffer]
set pin_master [[ord::get_db] findMaster $macro_clock_buffer]
array unset lane_pins
foreach iterm $macro_clocks {
  regexp {g_lane\[([0-9])\]} [string map {\\ {}} [[$iterm getInst] getName]] -> lane
  lappend lane_pins($lane) $iterm
}
set macro_buffers {}
foreach lane [lsort [array names lane_pins]] {
  set lane_buffer [odb::dbInst_create $block $lane_master macro_clock_$lane]
  set lane_net [odb::dbNet_create $block macro_clock_${lane}_net]
  [$lane_buffer findITerm A] connect $root_net
  [$lane_buffer findITerm Y] connect $lane_net
  set sum_x 0
  set sum_y 0
  set index 0
  foreach iterm $lane_pins($lane) {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set name macro_clock_${lane}_[incr index]
    set buffer [odb::dbInst_create $block $pin_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $lane_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $lane_buffer setLocation [expr {$sum_x / $index}] [expr {$sum_y / $index}]
  $lane_buffer setPlacementStatus PLACED
  lappend macro_buffers $lane_buffer $lane_net
}
foreach object $macro_buffers {
  $object setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# apb clock delay
# scan_en and core_rst_n are timed against both clocks in shift mode, where
# a short apb tree leaves them a hold miss at every core register
proc mean_latency {clock scene} {
  set pins [lmap pin [all_registers -clock $clock -edge_triggered -data_pins] {
    expr {[string match */D [get_full_name $pin]] ? $pin : [continue]}}]
  set sum 0.0
  set count 0
  foreach end [find_timing_paths -path_delay min -corner $scene -to $pins \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set sum [expr {$sum + [$end target_clk_delay]}]
    incr count
  }
  return [expr {1e12 * $sum / max($count, 1)}]
}
set core_latency [mean_latency $core_clock [lindex $modes 0]_slow]
set delay_master [[ord::get_db] findMaster $clock_delay_cell]
set apb_port [$block findBTerm $apb_clock]
set delays {}
while {[mean_latency $apb_clock [lindex $modes 0]_slow] < $core_latency - $clock_balance_tolerance} {
  set apb_net [$apb_port getNet]
  set loads [$apb_net getITerms]
  set name apb_clock_delay_[llength $delays]
  set delay [odb::dbInst_create $block $delay_master $name]
  # a net may not share its name with a cell in the written netlist
  set delayed [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect $apb_net
  [$delay findITerm Y] connect $delayed
  $delay setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  lappend delays $delay
}
foreach delay $delays {
  $delay setDoNotTouch 1
}
detailed_placement

# port delays count from the tree's mean arrival once it is built
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
propagate_clocks
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
# delay cells serve hold repair alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/cts_legality.txt
check_supply_pins $block

# reports
estimate_parasitics -placement
set report $build_dir/reports/cts.txt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -max -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
report_scene_slacks $report
tee -file $report -append -quiet {report_tns -min -digits 1}
tee -file $report -append -quiet {report_clock_skew -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# macro clock lead
set leads [lmap iterm $macro_clocks {macro_lead [$iterm getInst]}]
set stream [open $report a]
puts $stream [format "macro clock lead at the fast corner: %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/cts_hold.txt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
