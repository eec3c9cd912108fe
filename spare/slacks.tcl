set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set spare_dir [file dirname [info script]]
set input_db $::env(SPARE_ROUTED_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $spare_dir/settings.tcl
source $spare_dir/registers.tcl
set block [ord::get_db_block]
propagate_clocks
set_wire_rc -clock -layer $clock_wire_layer
read_parasitics $::env(SPARE_ROUTED_SPEF)

# each register's least setup slack at SS, and with a reach table its reach
# as the spare stage gives it. Spare flops are left out, so that a final
# block and a trial without spares list the same registers.
set with_reach [info exists ::env(SPARE_REACH)]
if {$with_reach} {
  set detour [read_detour $::env(SPARE_REACH)]
  set reach_file [open $build_dir/reports/register_reach.txt w]
}
set_mode func
set slack_file [open $build_dir/reports/register_slacks.txt w]
set count 0
set least 1e6
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_register $inst] || [string match spare_* $name]} {
    continue
  }
  set slack [least_setup_slack $name]
  puts $slack_file [format "%s %.3f" $name $slack]
  if {$with_reach} {
    set region [lindex [register_unit $name] 0]
    puts $reach_file [format "%s %s %.1f %.2f" $name $region $slack [reach_for $slack [set spare_${region}_reach]]]
  }
  set least [expr {min($least, $slack)}]
  incr count
}
close $slack_file
if {$with_reach} {
  close $reach_file
}
if {$count == 0} {
  error "no register in $input_db"
}
puts [format "register slacks: %d, the least %.1f ps" $count $least]
