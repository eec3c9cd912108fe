set flow_dir flow
set input_db $::env(SPARE_START_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source [file dirname [info script]]/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
propagate_clocks
set_wire_rc -clock -layer $clock_wire_layer
set_mode func

# a detour through one spare AOI22, its second input tied high and its
# other pair low, so that it passes its first input inverted. It is set at a
# growing distance east or west of a register and put on the register's data input,
# and every net takes the placement's wire estimate, with and without it.
estimate_parasitics -placement

# the control registers with the least setup slack at their data input
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^(u_control_registers|u_controller)\.} $name] && ![regexp {^g_lane.*u_front_end\.(bad_|good_|avail|locked|header_count|window_limit)} $name]} {
    continue
  }
  set pin [get_pins $name/D]
  lappend candidates [list $inst [get_property $pin slack_max]]
}
set trials [lrange [lsort -real -index 1 $candidates] 0 [expr {$spare_reach_trials - 1}]]

set gate [odb::dbInst_create $block [$db findMaster $spare_reach_gate] spare_trial_gate]
set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] spare_trial_tiehi]
set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] spare_trial_tielo]
set high_net [odb::dbNet_create $block spare_trial_high]
set low_net [odb::dbNet_create $block spare_trial_low]
set out_net [odb::dbNet_create $block spare_trial_out]
[$high findITerm H] connect $high_net
[$low findITerm L] connect $low_net
[$gate findITerm A2] connect $high_net
[$gate findITerm B1] connect $low_net
[$gate findITerm B2] connect $low_net
[$gate findITerm Y] connect $out_net

set report [open $build_dir/reports/reach.txt w]
puts $report "distance_um [join [lmap trial $trials {[lindex $trial 0] getName}] { }]"
set rows {}
foreach distance $spare_reach_distances {
  set row [list $distance]
  foreach trial $trials {
    lassign $trial flop slack_before
    set data [$flop findITerm D]
    set net [$data getNet]
    lassign [$flop getLocation] x y
    set offset [expr {round($distance * $dbu)}]
    if {$x + $offset > [[$block getCoreArea] xMax] - 2000} {
      set offset [expr {-$offset}]
    }
    foreach inst [list $gate $high $low] {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
    }
    $data disconnect
    [$gate findITerm A1] connect $net
    $data connect $out_net
    estimate_parasitics -placement
    set slack_after [get_property [get_pins [$flop getName]/D] slack_max]
    lappend row [format %.1f [expr {$slack_before - $slack_after}]]
    $data disconnect
    [$gate findITerm A1] disconnect
    $data connect $net
  }
  puts $report [join $row { }]
}
puts $report "slack_ps [join [lmap trial $trials {format %.1f [lindex $trial 1]}] { }]"
close $report
set stream [open $build_dir/reports/reach.txt]
puts [read $stream]
close $stream
