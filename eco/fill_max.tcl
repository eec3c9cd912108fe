set flow_dir flow
set input_db $::env(ECO_START_DB)
set chain_report $::env(ECO_START_CHAINS)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
propagate_clocks
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# the kit has one set of extraction rules, so every scene reads one file
proc read_parasitics {spef_file} {
  foreach mode $::modes {
    foreach corner $::corners {
      read_spef -corner ${mode}_$corner $spef_file
    }
  }
}
read_parasitics $::env(ECO_START_SPEF)

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "the database has no instance $name"
  }
  return $inst
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# start state
set fill_cells {}
foreach vt $vt_tags {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
set start_masters [dict create]
set start_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    lappend start_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_masters [$inst getName] $master
  }
}
set start_pins [net_pins $block]
remove_fillers
global_route -start_incremental

# new cells from the patched netlist
# flops become scan flops, and the gates get the counters' cell, because the
# smallest gate misses the clock slew limit on ten flops
set new_insts {}
set new_flops {}
set new_gates {}
foreach entry $eco_new_cells {
  lassign $entry name master
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[string match ICG* $master]} {
    set master ICGx4_ASAP7_75t_L
  }
  # gate names of the new netlist may already be taken in the database
  if {![regexp {^(SDF|ICG)} $master]} {
    set name eco$name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
  if {$inst eq "NULL"} {
    error "could not create $name ($master)"
  }
  lappend new_insts $inst
  if {[string match SDF* $master]} {
    lappend new_flops $inst
  } elseif {[string match ICG* $master]} {
    lappend new_gates $inst
  }
}

# nets of the new cells
# pins on the clock or scan enable ports are joined to the trees after
# placement, at the nearest leaf
set deferred {}
proc eco_net {reference} {
  global block deferred
  lassign $reference kind first second
  switch $kind {
    new {
      set name eco_[string map {[ _ ] _ . _ $ _} $first]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set net [[[find_inst $first] findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "$first/$second has no net in the database"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $first] getNet]
      # an input port drives one buffer, whose output carries the signal
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "unknown net reference $reference"
}

foreach entry $eco_new_cells inst $new_insts {
  lassign $entry name master connections
  foreach connection $connections {
    lassign $connection pin reference
    if {$reference eq {}} {
      continue
    }
    if {[lindex $reference 0] eq "port" && [lindex $reference 1] in [list $core_clock $apb_clock scan_en]} {
      lappend deferred [list $inst $pin [lindex $reference 1]]
      continue
    }
    [$inst findITerm $pin] connect [eco_net $reference]
  }
}
foreach flop $new_flops {
  lappend deferred [list $flop SE scan_en]
}

# changed registers take their new cones
set old_inputs {}
foreach entry $eco_changed_registers {
  lassign $entry name reference
  set pin [[find_inst $name] findITerm D]
  lappend old_inputs [$pin getNet]
  $pin disconnect
  $pin connect [eco_net $reference]
}

# dead gates
set removed {}
proc prune_net {net} {
  global removed
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[regexp {^(SDF|DFF|ASYNC|ICG|fakeram)} [[$inst getMaster] getName]]} {
      error "[$inst getName] would lose its last load"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      prune_net $input
    }
  }
}
foreach net [lsort -unique $old_inputs] {
  prune_net $net
}
global_connect
write_db $build_dir/patch.odb

# first positions
# each new cell goes to the mean of the cells that it shares a net with,
# leaving out nets of many pins, until the positions settle
set neighbours [dict create]
foreach inst $new_insts {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $inst $list
}
set position [dict create]
set placed_sum {0 0 0}
foreach inst $new_insts {
  foreach other [dict get $neighbours $inst] {
    if {$other ni $new_insts} {
      lassign [center $other] x y
      lassign $placed_sum sx sy count
      set placed_sum [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
  }
}
lassign $placed_sum sx sy count
set start_point [list [expr {$sx / $count}] [expr {$sy / $count}]]
foreach inst $new_insts {
  dict set position $inst $start_point
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } else {
        lassign [center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# a position inside a macro or its halo moves to the nearest edge outside
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $choices] 0] gap x y
    }
  }
  set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# legalize the new cells alone
proc legalize_new {block start_masters} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $block $start_masters

# clock, scan enable and chains
# a new gate takes the core clock from the leaf net of the nearest counter
# gate, and a scan enable pin the leaf net of the nearest scan flop
set counter_gates {}
foreach inst [$block getInsts] {
  if {[string match {u_control_registers.g_counter*.u_icg} [$inst getName]]} {
    lappend counter_gates $inst
  }
}
if {[llength $counter_gates] == 0} {
  error "no counter clock gate found"
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend scan_flops $inst
  }
}
proc nearest {inst candidates} {
  set here [center $inst]
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    set gap [distance $here [center $candidate]]
    if {$best eq {} || $gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  return $best
}
foreach item $deferred {
  lassign $item inst pin port
  if {$port eq $core_clock} {
    set source [[nearest $inst $counter_gates] findITerm CLK]
  } elseif {$port eq "scan_en"} {
    set source [[nearest $inst $scan_flops] findITerm SE]
  } else {
    error "[$inst getName]/$pin is on $port, which the ECO does not join"
  }
  # the scan enable tree is kept from repair, so its leaf net opens for the join
  set net [$source getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $net setDoNotTouch $kept
}

# each field joins the chain of the nearest core scan flop, after it
set chains {}
set chain_of [dict create]
set stream [open $chain_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock]
    set members($index) {}
  } elseif {[regexp {^  (\S+)$} $line -> member]} {
    lappend members($index) $member
    dict set chain_of $member $index
  } elseif {$line ne ""} {
    error "chain report line not understood: $line"
  }
}
close $stream
set fields [dict create]
foreach flop $new_flops {
  regexp {g_fill\\\[(\d+)\\\]} [$flop getName] -> field
  dict lappend fields $field $flop
}
set inserted {}
dict for {field flops} $fields {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
  }}} $flops]
  set candidates {}
  foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict exists $chain_of $name]} {
      set index [dict get $chain_of $name]
      lassign [lindex $chains [lsearch -index 0 $chains $index]] index clock
      if {$clock eq $core_clock && [lindex $members($index) end] ne $name} {
        lappend candidates $inst
      }
    }
  }
  set anchor [nearest [lindex $flops 0] $candidates]
  set anchor_name [$anchor getName]
  set index [dict get $chain_of $anchor_name]
  set position_in_chain [lsearch -exact $members($index) $anchor_name]
  set next [find_inst [string map {\\ {}} [lindex $members($index) [expr {$position_in_chain + 1}]]]]
  set previous [[$anchor findITerm QN] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $previous
  set members($index) [linsert $members($index) [expr {$position_in_chain + 1}] \
    {*}[lmap flop $flops {$flop getName}]]
  foreach flop $flops {
    dict set chain_of [$flop getName] $index
  }
  lappend inserted "field $field: [llength $flops] flops into chain $index after $anchor_name"
}
set stream [open $build_dir/reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock
  puts $stream "chain $index clock $clock length [llength $members($index)]"
  foreach member $members($index) {
    puts $stream "  $member"
  }
}
close $stream
global_connect
write_db $build_dir/place.odb

# repair of the new and loaded nets
# every release 1.1 cell keeps its size, so repair can only add buffers or
# size the new cells
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_dont_use $hold_cells
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
legalize_new $block $start_masters
write_db $build_dir/repair.odb

# wires of nets whose pins changed or moved
set changed_nets {}
dict for {name terms} [net_pins $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $terms} {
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
  -output_drc $build_dir/reports/route_drc.rpt -or_seed $place_seed]
set stranded {}
if {[catch {tee -variable route_text [list detailed_route {*}$route_options]} message]} {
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

# fill
# the release's fill cells come back where no new cell stands, and the rest
# of the free sites get new ones
set taken [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gave_way {}
foreach item $start_fill {
  lassign $item name master x y orient
  set width [[$db findMaster $master] getWidth]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend gave_way $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
check_placement -verbose -report_file_name $build_dir/reports/eco_legality.txt
check_supply_pins $block
check_power_grid -net VDD -error_file $build_dir/reports/eco_grid_VDD.txt
check_power_grid -net VSS -error_file $build_dir/reports/eco_grid_VSS.txt
write_db $build_dir/fill_max.odb
write_def $build_dir/fill_max.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/fill_max.v

# router markers
set markers unread
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set stream [open $build_dir/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
if {$markers ne "0"} {
  error "router markers: $markers, see reports/route_drc.rpt"
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/fill_max.spef
read_parasitics $build_dir/fill_max.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/eco_setup.txt
report_checks -path_delay max -through [get_pins u_control_registers.g_fill*.field*/QN] -format full_clock_expanded \
  > $build_dir/reports/eco_setup_from_fields.txt
report_checks -path_delay max -to [get_pins u_control_registers.g_fill*.field*/D] -format full_clock_expanded \
  > $build_dir/reports/eco_setup_to_fields.txt
foreach mode $modes {
  report_checks -path_delay min -corner ${mode}_fast -group_path_count 5 \
    -format full_clock_expanded > $build_dir/reports/eco_hold_$mode.txt
}
file delete $build_dir/reports/eco_slacks.txt
report_scene_slacks $build_dir/reports/eco_slacks.txt

# report
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    lappend added $inst
  } elseif {[dict get $start_masters $name] ne $master} {
    lappend resized $name
  }
}
set report $build_dir/reports/eco.txt
set stream [open $report w]
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
puts $stream "cells added: [llength $added]"
foreach master [lsort [dict keys $kinds]] {
  puts $stream [format "  %-26s %5d" $master [dict get $kinds $master]]
}
puts $stream "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $stream "  $name"
}
puts $stream "cells resized: [llength $resized]"
foreach name [lsort $resized] {
  puts $stream "  $name"
}
puts $stream "fill cells that gave way: [llength $gave_way]"
foreach name [lsort $gave_way] {
  puts $stream "  $name"
}
puts $stream "nets routed again: [llength $changed_nets]"
foreach net [lsort [lmap net $changed_nets {$net getName}]] {
  puts $stream "  $net"
}
if {[llength $stranded] > 0} {
  puts $stream "nets routed again after DRT-1231: [llength $stranded]"
}
foreach line $inserted {
  puts $stream "scan: $line"
}
close $stream
set stream [open $build_dir/reports/eco_slacks.txt]
puts [read $stream]
close $stream

# verdict
set hold_floor_ps $eco_hold_floor
set faults {}
foreach mode $modes {
  set slacks [lmap end [find_timing_paths -path_delay min -corner ${mode}_fast] {$end slack}]
  set worst [expr {1e12 * [tcl::mathfunc::min {*}$slacks]}]
  if {$worst < $hold_floor_ps} {
    lappend faults [format "hold in %s at the fast corner is %.1f ps, under %s ps" $mode $worst $hold_floor_ps]
  }
}
set worst_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst_setup < 0} {
  lappend faults [format "setup misses by %.1f ps" $worst_setup]
}
if {[llength $resized] > 0} {
  lappend faults "[llength $resized] release cells were resized"
}
if {[llength $faults] > 0} {
  error [join $faults "; "]
}
