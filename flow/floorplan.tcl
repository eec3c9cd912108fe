set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
check_constraints $build_dir/reports/check_setup_floorplan.txt

# outline
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
if {$core_width eq {}} {
  set core_area [expr {$design_area / $core_utilization}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set core_height [expr {$core_width * $core_aspect}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
puts $report [format "cells and macros %.1f um2, utilization %.1f%%" \
  $design_area [expr {100.0 * $design_area / ($core_width * $core_height)}]]
close $report

source $flow_dir/macros.tcl
source $flow_dir/taps.tcl
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
