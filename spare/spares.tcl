set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set spare_dir [file dirname [info script]]
set input_db $::env(SPARE_START_DB)

# mode
# a release's flow settings may choose the mode, so they are read after the
# stage's own, and before the constraints, whose port budgets count from the
# tree once it is built
source $spare_dir/settings.tcl
source $flow_dir/settings.tcl
if {!$spare_before_tree} {
  set ::clock_tree_built 1
}
source $flow_dir/setup.tcl
source $spare_dir/registers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {!$spare_before_tree} {
  propagate_clocks
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {!$spare_before_tree} {
  read_parasitics $::env(SPARE_START_SPEF)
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
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cluster_center {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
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
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    lappend start_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    set fill_area [expr {$fill_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } else {
    dict set start_masters [$inst getName] [$master getName]
  }
}
set start_pins [net_pins $block]

# reach table
set detour [read_detour $::env(SPARE_REACH)]

# slacks of a routed trial of the same placement without spares
# before the tree the block has no clock to time by, so each register's
# slack is read from the trial, and the two must hold the same registers.
# Names keep their escapes, so lines are split by pattern, not as lists.
if {$spare_before_tree} {
  set trial_slacks [dict create]
  set stream [open $::env(SPARE_SLACKS)]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+) (-?\d+(\.\d+)?)$} $line -> name slack]} {
      error "$::env(SPARE_SLACKS): line not understood: $line"
    }
    dict set trial_slacks $name $slack
  }
  close $stream
  if {[dict size $trial_slacks] == 0} {
    error "$::env(SPARE_SLACKS) holds no slack"
  }
  set missing {}
}

# registers by unit, each with its reach
set_mode func
set control {}
set datapath {}
set unit_registers [dict create]
set registers_file [open $build_dir/reports/spare_reach.txt w]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  if {!$spare_before_tree} {
    set slack [least_setup_slack $name]
  } elseif {[dict exists $trial_slacks $name]} {
    set slack [dict get $trial_slacks $name]
    dict unset trial_slacks $name
  } else {
    lappend missing $name
    continue
  }
  lassign [register_unit $name] region unit
  set reach [reach_for $slack [set spare_${region}_reach]]
  set entry [list $name {*}[center $inst] $reach]
  set register_slack($name) $slack
  lappend $region $entry
  dict lappend unit_registers $unit $entry
  puts $registers_file [format "%s %s %.1f %.2f" $name $region $slack $reach]
}
close $registers_file
if {$spare_before_tree && ([llength $missing] > 0 || [dict size $trial_slacks] > 0)} {
  error "the slack file and the block differ: [llength $missing] registers without a slack\
    ([join [lrange $missing 0 4] {, }]), [dict size $trial_slacks] slacks of no register\
    ([join [lrange [dict keys $trial_slacks] 0 4] {, }])"
}
puts "registers: [llength $control] control, [llength $datapath] datapath"

# cluster sites
# greedy covering: the register that covers most of those still uncovered
# becomes a site, until every register is covered. A register is covered
# by a site within its reach less the room left for legalization.
proc cover {registers sites} {
  set open {}
  foreach entry $registers {
    lassign $entry name x y reach
    # a register whose reach is within the allowance takes a site of its own
    set radius [expr {max(0.0, $reach - $::spare_place_allowance)}]
    set covered 0
    foreach site $sites {
      if {[distance [list $x $y] $site] <= $radius} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend open [list $x $y $radius]
    }
  }
  set new_sites {}
  while {[llength $open] > 0} {
    set step [expr {max(1, [llength $open] / 250)}]
    set best {}
    set best_count -1
    for {set index 0} {$index < [llength $open]} {incr index $step} {
      set candidate [lrange [lindex $open $index] 0 1]
      set count 0
      foreach point $open {
        if {[distance $point $candidate] <= [lindex $point 2]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    lappend new_sites $best
    set left {}
    foreach point $open {
      if {[distance $point $best] > [lindex $point 2]} {
        lappend left $point
      }
    }
    set open $left
  }
  return $new_sites
}
set control_sites [cover $control {}]
set datapath_sites [cover $datapath $control_sites]
puts "cluster sites: [llength $control_sites] control, [llength $datapath_sites] datapath"

# flop group sites
# a new field writes from the register slice's request and reads back into
# the control registers' response, so two groups go over the west and east
# halves of the response registers, and one over the alignment controller
proc mean_place {entries} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}
set response {}
foreach entry [dict get $unit_registers u_control_registers] {
  if {[string match u_control_registers.response_rdata* [lindex $entry 0]]} {
    lappend response $entry
  }
}
set response [lsort -real -index 1 $response]
if {[llength $response] < 2} {
  error "no response registers found"
}
set middle [expr {[llength $response] / 2}]
set group_sites [list [mean_place [lrange $response 0 [expr {$middle - 1}]]] [mean_place [lrange $response $middle end]] \
  [mean_place [dict get $unit_registers u_controller]]]

# spare cells
if {!$spare_before_tree} {
  remove_fillers
  global_route -start_incremental
}
set spares {}
proc make_spare {name master_name} {
  global block db spares
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  lappend spares $inst
  return $inst
}

# a set's cells by kind, numbered where a kind has several
proc make_set {prefix cells} {
  set members {}
  foreach {kind master count} $cells {
    set digits [string length [expr {$count - 1}]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set name ${prefix}_$kind[expr {$count > 1 ? [format _%0${digits}d $copy] : ""}]
      lappend members [make_spare $name $master]
    }
  }
  return $members
}

set clusters {}
set index 0
foreach site [concat $control_sites $datapath_sites] {
  set prefix [format spare_c%02d $index]
  set region [expr {$index < [llength $control_sites] ? "control" : "datapath"}]
  lappend clusters [list $prefix $region $site [make_set $prefix $spare_cluster_cells]]
  incr index
}

set groups {}
set index 0
foreach site $group_sites {
  set prefix spare_g$index
  lappend groups [list $prefix group $site [make_set $prefix $spare_group_cells]]
  incr index
}

# first places
# each cluster is laid out in a row from its site, and a site inside a macro
# or its halo moves to the nearest edge outside
set halo [expr {$macro_halo + 0.5}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}
set core [$block getCoreArea]
set first_place [dict create]
foreach set [concat $clusters $groups] {
  lassign $set prefix region site members
  lassign $site x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $choices] 0] gap x y
    }
  }
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {max([$core xMin], min([$core xMax] - $width, round($x * $dbu) - $width / 2))}]
  set bottom [expr {max([$core yMin], min([$core yMax] - 2000, round($y * $dbu)))}]
  foreach inst $members {
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    dict set first_place $inst [list $left $bottom]
    incr left [[$inst getMaster] getWidth]
  }
}

# legalize the spares alone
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
set moved_most 0.0
foreach inst $spares {
  lassign [dict get $first_place $inst] x y
  lassign [$inst getLocation] x1 y1
  set moved_most [expr {max($moved_most, (abs($x1 - $x) + abs($y1 - $y)) / double($dbu))}]
}

# ties
# each tie takes at most spare_tie_fanout inputs, in the order of the set
proc members_of {members kind} {
  set found {}
  foreach inst $members {
    if {[regexp "_${kind}(_\\d+)?\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no $kind among [lmap inst $members {$inst getName}]"
  }
  return $found
}
proc tie_inputs {prefix members} {
  global block spare_tie_fanout
  set ties [members_of $members tielo]
  set nets {}
  set count $spare_tie_fanout
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] ne "NULL"} {
        continue
      }
      if {$count == $spare_tie_fanout} {
        if {[llength $nets] == [llength $ties]} {
          error "$prefix has more tied inputs than its ties take"
        }
        set name ${prefix}_tie_low[expr {[llength $ties] > 1 ? [llength $nets] : ""}]
        set net [odb::dbNet_create $block $name]
        [[lindex $ties [llength $nets]] findITerm L] connect $net
        lappend nets $net
        set count 0
      }
      $iterm connect $net
      incr count
    }
  }
  return $nets
}

# group gates pass the clock: enable high, test enable low
foreach group $groups {
  lassign $group prefix region site members
  set gate [members_of $members gate]
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  [[members_of $members tiehi] findITerm H] connect $high
  [$gate findITerm ENA] connect $high
  set clock [odb::dbNet_create $block ${prefix}_clock]
  $clock setSigType CLOCK
  [$gate findITerm GCLK] connect $clock
  foreach inst [members_of $members flop] {
    [$inst findITerm CLK] connect $clock
  }
  tie_inputs $prefix $members
}
foreach cluster $clusters {
  lassign $cluster prefix region site members
  tie_inputs $prefix $members
}

# clock pins of a set
proc clock_loads {set} {
  lassign $set prefix region site members
  if {$region eq "group"} {
    return [list [[members_of $members gate] findITerm CLK]]
  }
  return [list [[members_of $members flop] findITerm CLK] [[members_of $members gate] findITerm CLK]]
}

# each register's distance to its nearest cluster, as placed
proc reach {registers clusters} {
  set places [lmap cluster $clusters {cluster_center [lindex $cluster 3]}]
  set farthest 0.0
  set where {}
  foreach entry $registers {
    set here [lrange $entry 1 2]
    set nearest {}
    foreach place $places {
      set gap [distance $here $place]
      if {$nearest eq {} || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set where [lindex $entry 0]
    }
  }
  return [list $farthest $where]
}

# before the tree the spares join the port's clock net, and the stage
# ends with their database
if {$spare_before_tree} {
  source $spare_dir/before_tree.tcl
  exit
}

# clock leaves
# a leaf is a net driven by a clock buffer whose loads are all register or
# clock gate clock pins. Its source is traced through buffers and clock
# gates, and a leaf below a gate is gated by the nearest one.
proc clock_source {net} {
  set gates {}
  for {set level 0} {$level < 64} {incr level} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return [list [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0] $gates]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list {} $gates]
    }
  }
  error "clock source of [$net getName] not found in 64 levels"
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set sinks {}
  set plain 1
  set least 1e6
  set gate_sinks 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      lappend sinks [center $inst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gate_sinks
      }
      if {[info exists register_slack([$inst getName])]} {
        set least [expr {min($least, $register_slack([$inst getName]))}]
      }
    } else {
      set plain 0
    }
  }
  if {!$plain || $driver eq {} || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  # the added load moves the leaf's clock, so a leaf that clocks a register
  # with little setup slack is left alone
  if {$least < $spare_leaf_slack_floor} {
    continue
  }
  lassign [clock_source $net] source gates
  if {$source eq $core_clock} {
    lappend leaves [list $net $driver $sinks [lindex $gates 0] $gate_sinks]
  }
}
set ungated [llength [lsearch -all -index 3 -exact $leaves {}]]
puts "leaves of $core_clock that may take spares: [llength $leaves], $ungated of them ungated"

# clock arrival at SS: the release's registers on average, each ungated
# leaf at its first sink, and a release ICGx4 from its clock to its output
set_mode func
proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin_name"
  }
  return $value
}
proc register_arrival {block} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set total [expr {$total + [arrival [$inst getName]/CLK]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
set register_arrival_before [register_arrival $block]
foreach {kind master count} $spare_group_cells {
  if {$kind eq "gate"} {
    set group_gate_master $master
  }
}
set gate_delays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $group_gate_master && ![string match spare_* [$inst getName]]} {
    lappend gate_delays [expr {[arrival [$inst getName]/GCLK] - [arrival [$inst getName]/CLK]}]
  }
}
if {[llength $gate_delays] == 0} {
  error "no release $group_gate_master to time"
}
set gate_delay [lindex [lsort -real $gate_delays] [expr {[llength $gate_delays] / 2}]]
set leaf_arrival [dict create]
foreach leaf $leaves {
  lassign $leaf net driver sinks gate
  if {$gate eq {}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set leaf_arrival [$net getName] [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        break
      }
    }
  }
}

# each cluster takes the nearest free leaf of flops by its closest sink,
# since a leaf that clocks gates is drawn early by a gate's delay. A group's
# gate takes the nearest free ungated leaf whose arrival, with a release
# gate's delay, falls within spare_group_skew of the registers' mean, so
# that the group's flops are clocked close to the rest of the tree. The
# groups choose first, because such leaves are few.
set taken [dict create]
set leaf_choice {}
foreach set [concat $groups $clusters] {
  lassign $set prefix region site members
  set here [cluster_center $members]
  set best {}
  set best_gap {}
  foreach leaf $leaves {
    lassign $leaf net driver sinks gate gate_sinks
    if {[dict exists $taken [$net getName]] || ($region ne "group" && $gate_sinks > 0)} {
      continue
    }
    if {$region eq "group" && ($gate ne {} ||
        abs([dict get $leaf_arrival [$net getName]] + $gate_delay - $register_arrival_before) > $spare_group_skew)} {
      continue
    }
    foreach sink $sinks {
      set gap [distance $here $sink]
      if {$best eq {} || $gap < $best_gap} {
        set best $leaf
        set best_gap $gap
      }
    }
  }
  if {$best eq {}} {
    error "no free leaf for $prefix"
  }
  dict set taken [[lindex $best 0] getName] $prefix
  set sink_before {}
  foreach iterm [[lindex $best 0] getITerms] {
    if {$sink_before eq {} && [$iterm isInputSignal]} {
      set sink_before [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  lappend leaf_choice [list $set $best $best_gap $sink_before]
}

# clock arrival at one old sink of each chosen leaf, before and after
set_mode func
proc leaf_arrivals {leaf_choice} {
  set arrivals [dict create]
  foreach choice $leaf_choice {
    set pin [get_pins [lindex $choice 3]]
    dict set arrivals [lindex $choice 0 0] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}
set arrivals_before [leaf_arrivals $leaf_choice]

set leaf_report {}
foreach choice $leaf_choice {
  lassign $choice set leaf gap sink_before
  lassign $set prefix region site members
  lassign $leaf net driver sinks gate
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [clock_loads $set] {
    $iterm connect $net
  }
  $net setDoNotTouch $kept
  set moved 0.0
  foreach inst $members {
    lassign [dict get $first_place $inst] x y
    lassign [$inst getLocation] x1 y1
    set moved [expr {max($moved, (abs($x1 - $x) + abs($y1 - $y)) / double($dbu))}]
  }
  lassign [cluster_center $members] x y
  lappend leaf_report [list $prefix $region [format "%.1f %.1f" $x $y] [format %.1f $moved] [$net getName] \
    [[$driver getMaster] getName] [expr {$gate eq {} ? "none" : $gate}] [llength $sinks] \
    [expr {[llength $sinks] + [llength [clock_loads $set]]}] [format %.1f $gap]]
}

# the gates and ties are kept from later repair; flops and clock gates are
# left free, since a kept flop stops the tree builder
foreach inst $spares {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect

write_db $build_dir/place.odb

# wires of nets whose pins changed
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
  # nets that the stage did not touch, whose old wires leave the pin no way
  # in. Those nets lose their wires too and the route runs once more.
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
# the release's fill comes back where no spare stands, and the rest of the
# free sites get new fill
set occupied [dict create]
foreach inst $spares {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set gave_way {}
foreach item $start_fill {
  lassign $item name master x y orient
  set width [[$db findMaster $master] getWidth]
  set clear 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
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
check_placement -verbose -report_file_name $build_dir/reports/spare_legality.txt
check_supply_pins $block
check_power_grid -net VDD -error_file $build_dir/reports/spare_grid_VDD.txt
check_power_grid -net VSS -error_file $build_dir/reports/spare_grid_VSS.txt
write_db $build_dir/spares.odb
write_def $build_dir/spares.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/spares.v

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
write_spef $build_dir/spares.spef
read_parasitics $build_dir/spares.spef
set arrivals_after [leaf_arrivals $leaf_choice]

# group flops against the release's registers, at SS, and the spread over
# every flop, spares included
set register_arrival_after [register_arrival $block]
set flop_arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flop_arrivals [list [arrival [$inst getName]/CLK] [$inst getName]]
  }
}
set flop_arrivals [lsort -real -index 0 $flop_arrivals]
set group_arrivals {}
foreach group $groups {
  lassign $group prefix region site members
  set arrivals [lmap flop [members_of $members flop] {arrival [$flop getName]/CLK}]
  set leaf [[[members_of $members gate] findITerm CLK] getNet]
  lappend group_arrivals [list $prefix [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [dict get $leaf_arrival [$leaf getName]]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/spare_setup.txt
foreach mode $modes {
  report_checks -path_delay min -corner ${mode}_fast -group_path_count 5 \
    -format full_clock_expanded > $build_dir/reports/spare_hold_$mode.txt
}
file delete $build_dir/reports/spare_slacks.txt
report_scene_slacks $build_dir/reports/spare_slacks.txt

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
puts $stream [format "area added: %.2f um2, of %.1f um2 of fill" $area $fill_area]
puts $stream "clusters: [llength $control_sites] control, [llength $datapath_sites] datapath; flop groups: [llength $groups]"
puts $stream [format "most a spare moved in legalization: %.2f um" $moved_most]
lassign [reach $control $clusters] farthest where
puts $stream [format "reach, control registers: %.1f um (%s)" $farthest $where]
lassign [reach $datapath $clusters] farthest where
puts $stream [format "reach, datapath registers: %.1f um (%s)" $farthest $where]
puts $stream "cells resized: 0"
puts $stream "cells removed: 0"
puts $stream "fill cells that gave way: [llength $gave_way]"
puts $stream "sets: place (um), most a cell moved in legalization (um), leaf, its driver and gate, sinks before\
  and after, distance to its nearest sink (um), and the change of clock arrival at one old sink at SS and FF (ps)"
foreach row $leaf_report {
  set prefix [lindex $row 0]
  lassign [dict get $arrivals_before $prefix] slow_before fast_before
  lassign [dict get $arrivals_after $prefix] slow_after fast_after
  puts $stream [format "  %-9s %-8s %-12s %5s %-32s %-18s %-36s %3d %3d %5s %+6.1f %+6.1f" {*}$row \
    [expr {$slow_after - $slow_before}] [expr {$fast_after - $fast_before}]]
}
puts $stream [format "clock arrival at SS: release registers %.1f ps on average before, %.1f after; a gate's delay %.1f ps" \
  $register_arrival_before $register_arrival_after $gate_delay]
foreach item $group_arrivals {
  puts $stream [format "  %s flops %.1f to %.1f ps, from a leaf at %.1f ps before" {*}$item]
}
puts $stream [format "  every flop: %.1f ps (%s) to %.1f ps (%s)" {*}[lindex $flop_arrivals 0] {*}[lindex $flop_arrivals end]]
puts $stream "nets routed again: [llength $changed_nets]"
foreach net [lsort [lmap net $changed_nets {$net getName}]] {
  puts $stream "  $net"
}
if {[llength $stranded] > 0} {
  puts $stream "nets routed again after DRT-1231: [llength $stranded]"
}
close $stream
set stream [open $build_dir/reports/spare_slacks.txt]
puts [read $stream]
close $stream

# verdict
set faults {}
foreach mode $modes {
  set slacks [lmap end [find_timing_paths -path_delay min -corner ${mode}_fast] {$end slack}]
  set worst [expr {1e12 * [tcl::mathfunc::min {*}$slacks]}]
  if {$worst < $eco_hold_floor} {
    lappend faults [format "hold in %s at the fast corner is %.1f ps, under %s ps" $mode $worst $eco_hold_floor]
  }
}
set worst_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst_setup < 0} {
  lappend faults [format "setup misses by %.1f ps" $worst_setup]
}
if {[llength $faults] > 0} {
  error [join $faults "; "]
}
