set flow_dir [file dirname [info script]]
set input_db $::env(FLOW_BUILD)/route.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set block [ord::get_db_block]
propagate_clocks
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# extracted parasitics, per scene
# the kit has one set of extraction rules, so the slow and the fast scenes
# of both modes read the same file
proc read_parasitics {spef_file} {
  foreach mode $::modes {
    foreach corner $::corners {
      read_spef -corner ${mode}_$corner $spef_file
    }
  }
}
read_parasitics $build_dir/route.spef

# figures for the report
proc scene_slack {scenes delay} {
  set slacks {}
  foreach scene $scenes {
    foreach end [find_timing_paths -path_delay $delay -corner $scene] {
      lappend slacks [expr {1e12 * [$end slack]}]
    }
  }
  if {[llength $slacks] == 0} {
    error "no $delay path in $scenes"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc hold_area_share {block} {
  set cell_area 0
  set hold_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr cell_area $area
    if {[$master getName] in $::hold_cells} {
      incr hold_area $area
    }
  }
  return [expr {double($hold_area) / $cell_area}]
}

proc router_markers {report_file} {
  if {![file exists $report_file]} {
    return unread
  }
  set stream [open $report_file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc eco_figures {block markers} {
  set setup_scenes {}
  foreach mode $::modes {
    foreach corner $::corners {
      lappend setup_scenes ${mode}_$corner
    }
  }
  dict set figures wns [format %.1f [scene_slack $setup_scenes max]]
  tee -variable text -quiet {report_tns -max -digits 1}
  if {![regexp {tns max (-?[0-9.]+)} $text -> tns]} {
    error "unread total negative slack: $text"
  }
  dict set figures tns $tns
  foreach mode $::modes {
    dict set figures hold_$mode [format %.1f [scene_slack [list ${mode}_fast] min]]
  }
  dict set figures hold_share [format %.2f%% [expr {100 * [hold_area_share $block]}]]
  dict set figures markers $markers
  return $figures
}

set before [eco_figures $block [router_markers $build_dir/reports/route_drc.rpt]]
puts "figures of the route stage: $before"

# cells and nets as routed
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
remove_fillers
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [net_pins $block]

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
# only ends under the margin are padded, because by default the repair also
# pads ends that meet it, which took 1,640 buffers for 233 ends on this block
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_dont_use $hold_cells

# changed cells
set added {}
set resized {}
set moving [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed_masters $name]} {
    lappend added $inst
    dict set moving $name 1
  } elseif {[dict get $routed_masters $name] ne $master} {
    lappend resized $inst
    dict set moving $name 1
  }
  dict set kept $name 1
}
set removed 0
foreach name [dict keys $routed_masters] {
  if {![dict exists $kept $name]} {
    incr removed
  }
}

# legalize new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build_dir/reports/eco_legality.txt

# wires of nets whose pins changed or moved
set changed_nets {}
dict for {name terms} [net_pins $block] {
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $terms} {
    set net [$block findNet $name]
    lappend changed_nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# detailed route of the changed nets
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/eco_drc.rpt -or_seed $place_seed]
set stranded {}
if {[llength $changed_nets] == 0} {
  detailed_route -check_only {*}$route_options
} elseif {[catch {tee -variable route_text [list detailed_route {*}$route_options]} message]} {
  # an incremental route on a routed block can stop with DRT-1231 on pins of
  # nets that the ECO did not touch, whose old wires leave the pin no way in.
  # Those nets lose their wires too and the route runs once more.
  if {![info exists route_text] || ![regexp {DRT-1231} $route_text]} {
    error "detailed route failed: $message"
  }
  foreach {match pin} [regexp -all -inline {No access point for (\S+)\.(?=\s|$)} $route_text] {
    set iterm [$block findITerm $pin]
    set net [expr {$iterm eq "NULL" ? [$block findNet $pin] : [$iterm getNet]}]
    if {$net eq "NULL"} {
      error "DRT-1231 names $pin, which is neither a pin nor a net"
    }
    if {$net ni $stranded} {
      lappend stranded $net
    }
  }
  if {[llength $stranded] == 0} {
    error "DRT-1231 without a pin that could be read"
  }
  global_route -start_incremental
  foreach net $stranded {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
}

# fill in every threshold flavour, whose implants differ
set fill_cells {}
foreach vt $vt_tags {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose -report_file_name $build_dir/reports/eco_legality.txt
check_supply_pins $block
check_power_grid -net VDD -error_file $build_dir/reports/eco_grid_VDD.txt
check_power_grid -net VSS -error_file $build_dir/reports/eco_grid_VSS.txt
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/eco.v

# router markers
# a layout with shorts stops the extraction, so the markers are judged first
set markers [router_markers $build_dir/reports/eco_drc.rpt]
if {$markers ne "0"} {
  error "router markers: $markers, see reports/eco_drc.rpt"
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_parasitics $build_dir/eco.spef
set after [eco_figures $block $markers]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/eco_setup.txt
foreach mode $modes {
  report_checks -path_delay min -corner ${mode}_fast -group_path_count 5 \
    -format full_clock_expanded > $build_dir/reports/eco_hold_$mode.txt
}

# report
set report $build_dir/reports/eco.txt
set stream [open $report w]
puts $stream [format "%-28s %10s %10s" figure route eco]
foreach {key label} {wns "setup WNS (ps)" tns "setup TNS (ps)" hold_func "hold, func at FF (ps)"
    hold_shift "hold, shift at FF (ps)" hold_share "hold cell area share" markers "router markers"} {
  puts $stream [format "%-28s %10s %10s" $label [dict get $before $key] [dict get $after $key]]
}
puts $stream ""
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
puts $stream "cells added: [llength $added]"
foreach master [lsort [dict keys $kinds]] {
  puts $stream [format "  %-26s %5d" $master [dict get $kinds $master]]
}
puts $stream "cells resized: [llength $resized]"
puts $stream "cells removed: $removed"
puts $stream "nets routed again: [llength $changed_nets]"
if {[llength $stranded] > 0} {
  puts $stream "nets routed again after DRT-1231: [llength $stranded]"
}
if {[llength $added] + [llength $resized] + $removed == 0} {
  puts $stream "nothing needed repair, so the routed wires stand as they were"
}

# verdict
set faults {}
if {[dict get $after wns] < 0} {
  lappend faults "setup misses by [dict get $after wns] ps"
}
foreach mode $modes {
  if {[dict get $after hold_$mode] < $eco_hold_floor} {
    lappend faults "hold in $mode at the fast corner is [dict get $after hold_$mode] ps, under $eco_hold_floor ps"
  }
}
if {[hold_area_share $block] > $eco_hold_area_limit} {
  lappend faults "hold cells take [dict get $after hold_share] of the cell area, over [expr {100 * $eco_hold_area_limit}]%"
}
foreach fault $faults {
  puts $stream "fault: $fault"
}
close $stream
set stream [open $report]
puts [read $stream]
close $stream
if {[llength $faults] > 0} {
  error [join $faults "; "]
}
