set flow_dir flow
set input_db $::env(METAL_START_DB)
set chain_report $::env(METAL_START_CHAINS)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source [file dirname [info script]]/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
propagate_clocks
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# queries
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain [$inst getName]]/$pin has no net"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "[plain [$inst getName]] is [master_of $inst], not $pattern"
  }
}

# the flop that a net comes from through buffers and inverters, and the
# number of inversions on the way
proc source_of {net} {
  set inversions 0
  while {1} {
    set inst [driver $net]
    set master [master_of $inst]
    if {[string match SDF* $master]} {
      return [list [plain [$inst getName]] $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list {} $inversions]
    }
    set net [pin_net $inst A]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_place {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# the response registers of STATUS bits 10:8
# each data input is an AO32: the read value (A1) with the request edge (A2)
# and a read (A3), or the held value (B1) without the edge (B2)
set signals [dict create]
set response_selects {}
foreach lane {0 1 2} {
  set response [register "u_control_registers.response_rdata\[[expr {8 + $lane}]\]"]
  set select [driver [pin_net $response D]]
  expect_master $select AO32*
  expect_master [driver [pin_net $select A1]] INV*
  lassign [source_of [pin_net $select A3]] flop inversions
  if {$flop ne "u_register_slice.request_write\$_DFFE_PP_" || $inversions % 2 != 0} {
    error "[plain [$select getName]]/A3 is not the complement of the request's write bit"
  }
  lassign [source_of [pin_net $select B1]] flop inversions
  if {$flop ne [plain [$response getName]] || $inversions % 2 != 1} {
    error "[plain [$select getName]]/B1 is not the held value"
  }
  if {[pin_net [driver [pin_net $select B2]] A] ne [pin_net $select A2]} {
    error "[plain [$select getName]]/B2 is not the inverse of the request edge"
  }
  dict set signals read_value_$lane [pin_net $select A1]
  dict set signals request_write_n [pin_net $select A3]
  dict set signals edge_n [pin_net $select B2]
  lappend response_selects $select
  lappend responses $response
}

# the STATUS select, from the read of ALIGNED: an OA332 term in which the
# flag's complement is ORed with the select's complement
set aligned [register u_control_registers.st_aligned]
set status_select_n {}
foreach iterm [[pin_net $aligned QN] getITerms] {
  set inst [$iterm getInst]
  if {[string match OA332* [master_of $inst]]} {
    set term [string index [[$iterm getMTerm] getName] 0]
    set status_select_n [pin_net $inst ${term}2]
    if {$term ne "C" && [pin_net $inst ${term}3] ne $status_select_n} {
      error "the STATUS read term [plain [$inst getName]] has two selects"
    }
  }
}
if {$status_select_n eq {}} {
  error "no STATUS read term on [plain [$aligned getName]]"
}
dict set signals status_select_n $status_select_n

# the core reset of the control registers, from ALIGNED's own reset gate
set reset_gate [driver [pin_net $aligned D]]
expect_master $reset_gate AND2*
foreach pin {A B} {
  if {[lindex [source_of [pin_net $reset_gate $pin]] 0] ne "u_controller.aligned\$_SDFF_PP0_"} {
    dict set signals reset_n [pin_net $reset_gate $pin]
  }
}

# register outputs, all complements
dict set signals strobe_n [pin_net [register "u_register_slice.request_strobe\[1\]"] QN]
dict set signals three_lanes_n [pin_net [register u_control_registers.cfg_three_lanes] QN]
foreach lane {0 1 2} {
  dict set signals wdata_n_$lane [pin_net [register "u_register_slice.request_wdata\[[expr {8 + $lane}]\]"] QN]
  dict set signals event_n_$lane [pin_net [register "g_lane\[$lane\].u_front_end.lock_loss_event"] QN]
}

# the change as gates, in the order in which spares are taken: the write
# decode and each bit's state gates first, since they make the new paths, and
# the read OR last, since it is a detour on a response path with over 300 ps
# of slack
# a bit is stored true, so the flop's QN is lost_n. Inputs named low stay on
# their tie net, and high joins the group's tie-high net. The data inverter is
# a group NAND2 with both inputs joined, which lies beside the flop.
set logic {
  write_select   NOR2  {A request_write_n B status_select_n}
  strobe_edge    NOR2  {A strobe_n B edge_n}
  status_write_n NAND2 {A write_select B strobe_edge}
}
foreach lane {0 1 2} {
  set idle [expr {$lane == 2 ? "three_lanes_n" : "low"}]
  append logic "
  lost_n_$lane   group_SDFH  {D data_$lane}
  data_$lane     group_NAND2 {A data_n_$lane B data_n_$lane}
  data_n_$lane   group_NAND2 {A reset_n B next_$lane}
  next_$lane     OAI22 {A1 lost_n_$lane A2 clear_$lane B1 event_n_$lane B2 $idle}
  clear_$lane    NOR2  {A status_write_n B wdata_n_$lane}"
}
foreach lane {0 1 2} {
  append logic "
  read_n_$lane   group_AOI22 {A1 read_value_$lane A2 high B1 read_$lane B2 high}
  read_$lane     NOR2  {A status_select_n B lost_n_$lane}
  read_or_$lane  INV   {A read_n_$lane}"
}

# spares
# a spare is free while every input is on a tie net and its output is open
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK}} {
      if {![string match spare_*_tie_* [[$iterm getNet] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc nearest {insts place} {
  set best {}
  foreach inst $insts {
    set gap [distance [center $inst] $place]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
  return $best
}

# the flop group whose flops lie nearest the response registers, and in it
# the free flop nearest each bit's response register
set group {}
foreach gate [lmap inst [$block getInsts] {expr {[regexp {^spare_g\d+_gate$} [$inst getName]] ? $inst : [continue]}}] {
  regexp {^(spare_g\d+)_gate$} [$gate getName] -> prefix
  set flops [lmap inst [$block getInsts] {expr {[string match ${prefix}_flop_* [$inst getName]] ? $inst : [continue]}}]
  set gap [distance [mean_place $flops] [mean_place $responses]]
  if {$group eq {} || $gap < $group_distance} {
    set group $prefix
    set group_distance $gap
  }
}
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(spare_c\\d+|$group)_\[a-z0-9\]+" [$inst getName] -> set_name] && [is_free $inst]} {
    dict lappend free_spares [expr {$set_name eq $group ? "group_" : ""}][master_of $inst] $inst
  }
}
set high [$block findNet ${group}_tie_high]

proc take {kind inst} {
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $inst]
}

set chosen [dict create]
set spare_report {}
set flop_master group_[dict get $spare_masters SDFH]
foreach lane {0 1 2} {
  lassign [nearest [dict get $free_spares $flop_master] [center [lindex $responses $lane]]] flop gap
  take $flop_master $flop
  dict set chosen lost_n_$lane $flop
  lappend spare_report [format "%-16s %-22s %-20s %5.1f um from response_rdata\[%d\]" lost_n_$lane \
    [$flop getName] [master_of $flop] $gap [expr {8 + $lane}]]
}

# a group gate goes to the free cell of its master in the group nearest its
# bit's flop, and a cluster gate to the free spare of its master nearest the
# cells that it connects, counting those already chosen
proc signal_cells {signal} {
  set cells {}
  if {[dict exists $::signals $signal]} {
    set net [dict get $::signals $signal]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  if {[dict exists $::chosen $signal]} {
    lappend cells [dict get $::chosen $signal]
  }
  foreach {name kind inputs} $::logic {
    if {[dict exists $::chosen $name] && $signal in [dict values $inputs]} {
      lappend cells [dict get $::chosen $name]
    }
  }
  return $cells
}

foreach {name kind inputs} $logic {
  if {[dict exists $chosen $name]} {
    continue
  }
  if {[regexp {^group_(\w+)$} $kind -> gate]} {
    set master group_[dict get $spare_masters $gate]
    set anchors [list [dict get $chosen lost_n_[string index $name end]]]
    set what "from its flop"
  } else {
    set master [dict get $spare_masters $kind]
    set anchors [signal_cells $name]
    foreach signal [dict values $inputs] {
      lappend anchors {*}[signal_cells $signal]
    }
    if {[string match read_or_* $name]} {
      lappend anchors [lindex $response_selects [string index $name end]]
    }
    set what "from its connections"
  }
  if {![dict exists $free_spares $master]} {
    error "no free $master for $name"
  }
  lassign [nearest [dict get $free_spares $master] [mean_place $anchors]] best gap
  take $master $best
  dict set chosen $name $best
  lappend spare_report [format "%-16s %-22s %-20s %5.1f um %s" $name [$best getName] [master_of $best] $gap $what]
}

# connections
# every net that gains or loses a pin is recorded, so that its wires can be
# routed again
global_route -start_incremental
set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched} {
    lappend ::touched $net
  }
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[plain [$inst getName]] has no pin $pin"
  }
  set kept_inst [$inst isDoNotTouch]
  set kept_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set kept_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept_old
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept_inst
  $net setDoNotTouch $kept_net
}

proc signal_net {signal} {
  if {[dict exists $::signals $signal]} {
    return [dict get $::signals $signal]
  }
  set net [$::block findNet lock_lost_$signal]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block lock_lost_$signal]
  }
  return $net
}

foreach {name kind inputs} $logic {
  set inst [dict get $chosen $name]
  join_pin $inst [expr {$kind eq "group_SDFH" ? "QN" : "Y"}] [signal_net $name]
  dict for {pin signal} $inputs {
    if {$signal eq "low"} {
      continue
    } elseif {$signal eq "high"} {
      join_pin $inst $pin $high
    } else {
      join_pin $inst $pin [signal_net $signal]
    }
  }
}

# the read OR takes the response select's read value input
set cut {}
foreach lane {0 1 2} {
  set select [lindex $response_selects $lane]
  lappend cut "[plain [$select getName]]/A1 from [[dict get $signals read_value_$lane] getName] to lock_lost_read_or_$lane"
  join_pin $select A1 [signal_net read_or_$lane]
}

# scan
# each flop joins the core clock chain of its nearest release scan flop,
# after it, on that flop's scan enable leaf. A chain's last flop is passed
# over, so that no chain ends on a new flop.
set chains {}
set stream [open $chain_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock]
    set members($index) {}
  } elseif {[regexp {^  (\S+)$} $line -> member]} {
    lappend members($index) $member
  } elseif {$line ne ""} {
    error "chain report line not understood: $line"
  }
}
close $stream
set candidates {}
foreach chain $chains {
  lassign $chain index clock
  if {$clock ne $core_clock} {
    continue
  }
  foreach member [lrange $members($index) 0 end-1] {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      error "chain $index member $member is not in the database"
    }
    lappend candidates [list $inst $index]
  }
}
set inserted {}
set scan_links {}
foreach lane {0 1 2} {
  set flop [dict get $chosen lost_n_$lane]
  set best {}
  foreach candidate $candidates {
    set gap [distance [center $flop] [center [lindex $candidate 0]]]
    if {$best eq {} || $gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  lassign $best anchor index
  set position [lsearch -exact $members($index) [$anchor getName]]
  set next [$block findInst [lindex $members($index) [expr {$position + 1}]]]
  set link [pin_net $next SI]
  if {[lindex [source_of $link] 0] ne [plain [$anchor getName]]} {
    error "chain $index: [plain [$next getName]]/SI does not come from [plain [$anchor getName]]"
  }
  join_pin $flop SI $link
  join_pin $next SI [pin_net $flop QN]
  lappend scan_links [$next getName]/SI
  join_pin $flop SE [pin_net $anchor SE]
  set members($index) [linsert $members($index) [expr {$position + 1}] [$flop getName]]
  lappend inserted [format "%s into chain %d after %s, %.1f um, scan enable %s" [$flop getName] $index \
    [plain [$anchor getName]] $best_distance [[pin_net $anchor SE] getName]]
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

# wires before the route, to count the nets that it changed
set fill_cells {}
foreach vt $vt_tags {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
proc wire_lengths {block} {
  set lengths [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    }
  }
  return $lengths
}
set lengths_before [wire_lengths $block]
global_connect
write_db $build_dir/connect.odb

# every touched net loses its wires and is routed again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/route_drc.rpt -or_seed $place_seed]
set stranded {}
if {[catch {tee -variable route_text [list detailed_route {*}$route_options]} message]} {
  # as in the spare stage, an incremental route can stop with DRT-1231 on pins
  # of untouched nets whose old wires leave the pin no way in. Those nets
  # lose their wires too and the route runs once more.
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

check_placement -verbose -report_file_name $build_dir/reports/metal_legality.txt
write_db $build_dir/lock_lost.odb
write_def $build_dir/lock_lost.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/lock_lost.v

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
proc read_parasitics {spef_file} {
  foreach mode $::modes {
    foreach corner $::corners {
      read_spef -corner ${mode}_$corner $spef_file
    }
  }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/lock_lost.spef
read_parasitics $build_dir/lock_lost.spef

set new_ends {}
foreach lane {0 1 2} {
  set flop [dict get $chosen lost_n_$lane]
  lappend new_ends [$flop getName]/D [$flop getName]/SI \
    [[lindex $responses $lane] getName]/D
}
foreach pin $scan_links {
  lappend new_ends $pin
}
set stream [open $build_dir/reports/metal_timing.txt w]
foreach {check delay corner} {setup max slow hold min fast} {
  foreach mode $modes {
    foreach end $new_ends {
      set paths [find_timing_paths -path_delay $delay -corner ${mode}_$corner -to [get_pins [plain $end]]]
      foreach path $paths {
        puts $stream [format "%-6s %-12s %-48s %8.1f ps from %s" $check ${mode}_$corner [plain $end] \
          [expr {1e12 * [$path slack]}] [get_full_name [[[$path path] start_path] pin]]]
      }
    }
  }
}
close $stream
report_checks -path_delay max -through [get_pins [lmap lane {0 1 2} {plain [[dict get $chosen read_or_$lane] getName]/Y}]] \
  -format full_clock_expanded > $build_dir/reports/metal_read_setup.txt
file delete $build_dir/reports/metal_slacks.txt
report_scene_slacks $build_dir/reports/metal_slacks.txt

# report
set lengths_after [wire_lengths $block]
set rerouted 0
dict for {name length} $lengths_after {
  if {![dict exists $lengths_before $name] || [dict get $lengths_before $name] != $length} {
    incr rerouted
  }
}
set left [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_} [$inst getName]] && ![regexp {_tie} [$inst getName]] && [is_free $inst]} {
    dict incr left [master_of $inst]
  }
}
set stream [open $build_dir/reports/lock_lost.txt w]
puts $stream "spares used: [expr {[llength $logic] / 3}]"
foreach line $spare_report {
  puts $stream "  $line"
}
puts $stream "spares left:"
foreach master [lsort [dict keys $left]] {
  puts $stream [format "  %-22s %d" $master [dict get $left $master]]
}
puts $stream "response inputs cut:"
foreach line $cut {
  puts $stream "  $line"
}
puts $stream "scan:"
foreach line $inserted {
  puts $stream "  $line"
}
foreach chain $chains {
  lassign $chain index clock
  puts $stream "  chain $index $clock [llength $members($index)] flops"
}
puts $stream "nets touched by the change: [llength $touched]"
puts $stream "nets stranded by the router: [llength $stranded]"
puts $stream "nets routed again: [expr {[llength $touched] + [llength $stranded]}]"
foreach net [concat $touched $stranded] {
  puts $stream "  [$net getName]"
}
puts $stream "nets whose wire length changed: $rerouted"
close $stream
