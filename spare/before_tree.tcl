# clocks
# before the tree the port's net clocks the release's registers and clock
# gates directly, so the spare flops and gates join it and the tree builder
# balances them with the rest. A group's flops stay on its gate's output.
set clock_net [[$block findBTerm $core_clock] getNet]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    error "[[$iterm getInst] getName] drives $core_clock, so the block has a clock tree already"
  }
}
set clock_pins_before [llength [$clock_net getITerms]]
if {$clock_pins_before == 0} {
  error "no register hangs on $core_clock"
}
set kept [$clock_net isDoNotTouch]
$clock_net setDoNotTouch 0
foreach set [concat $clusters $groups] {
  foreach iterm [clock_loads $set] {
    $iterm connect $clock_net
  }
}
$clock_net setDoNotTouch $kept

# every spare is kept from the tree builder and later repair, which would
# otherwise resize the group gates and swap the spare flops' threshold. The
# tree builder accepts kept flops and gates before the tree.
foreach inst $spares {
  $inst setDoNotTouch 1
}
global_connect
check_placement -verbose -report_file_name $build_dir/reports/spare_legality.txt
check_supply_pins $block
check_power_grid -net VDD -error_file $build_dir/reports/spare_grid_VDD.txt
check_power_grid -net VSS -error_file $build_dir/reports/spare_grid_VSS.txt
write_db $build_dir/spares.odb
write_def $build_dir/spares.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/spares.v

# registers farther from their nearest cluster than their reach
proc beyond_reach {registers clusters} {
  set places [lmap cluster $clusters {cluster_center [lindex $cluster 3]}]
  set count 0
  foreach entry $registers {
    set here [lrange $entry 1 2]
    set nearest [tcl::mathfunc::min {*}[lmap place $places {distance $here $place}]]
    if {$nearest > [lindex $entry 3]} {
      incr count
    }
  }
  return $count
}

# report
set report $build_dir/reports/spares.txt
set stream [open $report w]
set kinds [dict create]
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr kinds [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $stream "cells added: [llength $spares]"
foreach master [lsort [dict keys $kinds]] {
  puts $stream [format "  %-26s %5d" $master [dict get $kinds $master]]
}
puts $stream [format "area added: %.2f um2, to a placed block before its clock tree" $area]
puts $stream "clusters: [llength $control_sites] control, [llength $datapath_sites] datapath; flop groups: [llength $groups]"
puts $stream [format "most a spare moved in legalization: %.2f um" $moved_most]
puts $stream "register slacks: the routed trial's, [expr {[llength $control] + [llength $datapath]}] registers"
lassign [reach $control $clusters] farthest where
puts $stream [format "reach, control registers: %.1f um (%s)" $farthest $where]
lassign [reach $datapath $clusters] farthest where
puts $stream [format "reach, datapath registers: %.1f um (%s)" $farthest $where]
puts $stream "registers beyond their reach: [beyond_reach $control $clusters] control,\
  [beyond_reach $datapath $clusters] datapath"
puts $stream "cells resized: 0"
puts $stream "cells removed: 0"
puts $stream "sets: place (um), most a cell moved in legalization (um), clock net and the set's pins on it"
foreach set [concat $clusters $groups] {
  lassign $set prefix region site members
  set moved 0.0
  foreach inst $members {
    lassign [dict get $first_place $inst] x y
    lassign [$inst getLocation] x1 y1
    set moved [expr {max($moved, (abs($x1 - $x) + abs($y1 - $y)) / double($dbu))}]
  }
  lassign [cluster_center $members] x y
  puts $stream [format "  %-9s %-8s %-12s %5.1f %-14s %2d" $prefix $region [format "%.1f %.1f" $x $y] $moved \
    [$clock_net getName] [llength [clock_loads $set]]]
  if {$region eq "group"} {
    set gate_net [[[members_of $members gate] findITerm GCLK] getNet]
    puts $stream [format "  %-9s %-8s %-12s %5s %-14s %2d" $prefix flops {} {} [$gate_net getName] \
      [expr {[llength [$gate_net getITerms]] - 1}]]
  }
}
puts $stream "clock pins on $core_clock: $clock_pins_before before, [llength [$clock_net getITerms]] after"
close $stream
set stream [open $report]
puts [read $stream]
close $stream
