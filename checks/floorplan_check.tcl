source [file dirname [info script]]/../flow/settings.tcl
set core_width_frozen $core_width
set core_height_frozen $core_height
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc is_tap {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}
                || [[$inst getMaster] getName] eq $::tap_master}]
}

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - $core_aspect) > 0.02} {
  fail [format "core aspect %.3f, not %.2f" $aspect $core_aspect]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![is_tap $inst]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$core_width_frozen ne {}} {
  if {abs($core_width - $core_width_frozen) > 0.06 || abs($core_height - $core_height_frozen) > 0.28} {
    fail [format "core %.2f x %.2f um, not the frozen %.2f x %.2f um" \
      $core_width $core_height $core_width_frozen $core_height_frozen]
  }
} elseif {$stage eq "floorplan" && abs($utilization - $core_utilization) > 0.01} {
  fail [format "utilization %.1f%% at the floorplan, not %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
# a level whose outline was sized from a starting utilization may hold it as a floor
if {[info exists core_utilization_floor] && $stage eq "floorplan" && $utilization < $core_utilization_floor} {
  fail [format "utilization %.2f%% at the floorplan, under %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization_floor}]]
}

# macro rows and pairs
set grid [$tech getManufacturingGrid]
array unset macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![regexp {^g_lane\[([0-2])\]\.u_fifo\.u_bank([01])_(lo|hi|sb)\.u_macro$} $name -> lane bank part]} {
    fail "macro $name ($master) is not in the plan"
    continue
  }
  set expected [expr {$part eq "sb" ? "fakeram7_256x32" : "fakeram_256x64"}]
  if {$master ne $expected} {
    fail "macro $name is $master, not $expected"
  }
  set macro($lane,$bank,$part) $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne [expr {$bank == 0 ? "MY" : "R0"}]} {
    fail "macro $name is [$inst getOrient], which turns its pins away from its pair"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
if {[array size macro] != 18} {
  fail "[array size macro] macros in the plan, not 18"
}
set channel [expr {round($macro_channel * $dbu)}]
for {set lane 0} {$lane < 3} {incr lane} {
  set east_edge {}
  foreach part $macro_pairs {
    if {![info exists macro($lane,0,$part)] || ![info exists macro($lane,1,$part)]} {
      continue
    }
    set left [$macro($lane,0,$part) getBBox]
    set right [$macro($lane,1,$part) getBBox]
    if {[$right xMin] - [$left xMax] != $channel || [$right yMin] != [$left yMin]} {
      fail "lane $lane $part macros do not face each other across a [format %.2f $macro_channel] um channel"
    }
    if {$east_edge ne {} && [$left xMin] < $east_edge} {
      fail "lane $lane $part pair is not east of the pair before it"
    }
    set east_edge [$right xMax]
    if {$lane > 0 && [info exists macro([expr {$lane - 1}],0,$part)] &&
        [[$macro([expr {$lane - 1}],0,$part) getBBox] yMax] >= [$left yMin]} {
      fail "lane $lane macros are not north of lane [expr {$lane - 1}]"
    }
  }
}
set macro_insts {}
foreach key [array names macro] {
  lappend macro_insts $macro($key)
}
foreach a $macro_insts {
  foreach b $macro_insts {
    if {$a ne $b && [overlaps [box_corners [$a getBBox]] [box_corners [$b getBBox]]]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# macro keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box_corners [$row getBBox]] $keepout]} {
      fail "row [$row getName] reaches into a macro keep-out"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [box_corners [$inst getBBox]] $keepout]} {
      fail "cell [$inst getName] lies in a macro keep-out"
    }
  }
}

# taps within reach of every site
set reach [expr {round($tap_reach * $dbu)}]
array unset row_taps
foreach inst [$block getInsts] {
  if {[is_tap $inst]} {
    lappend row_taps([[$inst getBBox] yMin]) [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set ends {}
  if {[info exists row_taps([$box yMin])]} {
    foreach {x0 x1} $row_taps([$box yMin]) {
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
        lappend ends [list $x0 $x1]
      }
    }
  }
  set reached [$box xMin]
  set limit $reach
  set ok [expr {[llength $ends] > 0}]
  foreach pair [lsort -integer -index 0 $ends] {
    lassign $pair x0 x1
    if {$x0 - $reached > $limit} {
      set ok 0
    }
    set reached $x1
    set limit [expr {2 * $reach}]
  }
  if {!$ok || [$box xMax] - $reached > $reach} {
    incr untapped
  }
}
if {$untapped > 0} {
  fail "$untapped rows have sites farther than $tap_reach um from a tap"
}

# pin sides and layers
set die [$block getDieArea]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {$pdn_pin_layer ni $layers} {
      fail "supply $name has no pin on $pdn_pin_layer"
    }
    continue
  }
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  switch -glob $name {
    rx_* { set want west }
    row_* { set want east }
    apb_* - st_* { set want south }
    default { set want north }
  }
  if {$side ne $want} {
    fail "port $name is on the $side side, not $want"
  }
  set allowed [expr {$want in {west east} ? $pin_hor_layers : [list $pin_ver_layer]}]
  if {$layer ni $allowed || [[$box getTechLayer] getRoutingLevel] > $top_level} {
    fail "port $name is on $layer"
  }
  if {[regexp {^rx_lane([0-2])_(data|valid)} $name -> lane kind]} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend lane_pins($lane,$kind) $y
  }
}
for {set lane 0} {$lane < 3} {incr lane} {
  if {![info exists lane_pins($lane,data)] || ![info exists lane_pins($lane,valid)]} {
    fail "lane $lane has no pins"
    continue
  }
  set low [tcl::mathfunc::min {*}$lane_pins($lane,data)]
  set high [tcl::mathfunc::max {*}$lane_pins($lane,data)]
  if {$lane_pins($lane,valid) < $low || $lane_pins($lane,valid) > $high} {
    fail "rx_lane${lane}_valid is not beside its lane's data"
  }
  if {$lane > 0 && [info exists lane_high] && $low <= $lane_high} {
    fail "lane $lane pins are not north of lane [expr {$lane - 1}]"
  }
  set lane_high $high
}

# routing layers and M6 straps
foreach range [list $signal_layers $clock_layers] {
  set highest [lindex [split $range -] 1]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    fail "routing reaches $highest, above $top_routing_layer"
  }
}
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitch]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
        lappend straps $wire
      }
    }
  }
}
foreach inst $macro_insts {
  set box [$inst getBBox]
  set blocked 0
  foreach wire $straps {
    if {[overlaps [box_corners $wire] [box_corners $box]]} {
      incr blocked [expr {int(ceil(double([$wire getDY] + $m6_pitch) / $m6_pitch))}]
    }
  }
  if {$blocked * 3 > [$box getDY] / $m6_pitch} {
    fail "M6 straps take $blocked of [expr {[$box getDY] / $m6_pitch}] tracks over [$inst getName]"
  }
}

set summary [format "core %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height [expr {100 * $utilization}]]

# scan chains
# a level may let a chain link run through more buffers and inverters
if {![info exists scan_link_depth]} {
  set scan_link_depth 8
}
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      }
    }
    if {$iterm eq {} || $iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc samples_other_clock {inst} {
  set own [clock_port [$inst findITerm CLK]]
  set frontier [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach iterm $frontier {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      foreach candidate [[$iterm getNet] getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set driver [$candidate getInst]
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$driver getMaster] getName]]} {
          set source [clock_port [$driver findITerm CLK]]
          if {$source ne {} && $source ne $own} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# loads behind repair buffers
proc chain_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < $::scan_link_depth && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend found $iterm
        }
      }
    }
    set frontier $next
  }
  return $found
}

# ports behind buffers and inverters
proc ports_behind {net} {
  set ports {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    lappend ports {*}[lmap port [$net getBTerms] {$port getName}]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $ports
}

# at the final stage of a layout with spares, a spare flop whose scan input is
# still on its tie is not a scan flop
proc unused_spare {inst} {
  set net [[$inst findITerm SI] getNet]
  return [expr {[string match spare_* [$inst getName]] && $net ne "NULL" && [string match spare_*_tie_* [$net getName]]}]
}

if {$stage in {place final}} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {$stage eq "final" && [unused_spare $inst]} {
        continue
      }
      incr scan_flops
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
      set name [string map {\\ {}} [$inst getName]]
      set unscanned 0
      foreach pattern $scan_unscanned {
        if {[string match $pattern $name]} {
          set unscanned 1
        }
      }
      if {!$unscanned} {
        fail "register $name ($master) is not a scan flop"
      }
    }
  }

  set scan_mode_nets [list [[$block findBTerm scan_mode] getNet]]
  for {set index 0} {$index < [llength $scan_mode_nets]} {incr index} {
    foreach iterm [[lindex $scan_mode_nets $index] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend scan_mode_nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set stitched 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last {}
    set closed 0
    while {1} {
      set stops [chain_loads $net]
      set flops [lmap iterm $stops {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
      if {[llength $flops] > 1} {
        fail "chain $chain forks after [llength $clocks] flops"
      }
      if {[llength $flops] == 0} {
        break
      }
      set last [[lindex $flops 0] getInst]
      lappend clocks [clock_port [$last findITerm CLK]]
      incr length
      set net [[$last findITerm QN] getNet]
      if {$length > $scan_flops} {
        fail "chain $chain loops"
        break
      }
    }
    foreach iterm $stops {
      set gate [$iterm getInst]
      if {![string match AND2* [[$gate getMaster] getName]]} {
        continue
      }
      set inputs [lmap pin [$gate getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}]
      if {[llength [lmap net $inputs {expr {$net in $scan_mode_nets ? $net : [continue]}}]] > 0 &&
          "scan_out\[$chain\]" in [ports_behind [[$gate findITerm Y] getNet]]} {
        set closed 1
      }
    }
    if {!$closed} {
      fail "chain $chain does not reach scan_out\[$chain\] through a gate with scan_mode"
    }
    set want [expr {$chain == $scan_apb_chain ? $apb_clock : $core_clock}]
    if {$length == 0 || [lsort -unique $clocks] ne [list $want]} {
      fail "chain $chain has $length flops on clocks [lsort -unique $clocks], not $want alone"
    }
    if {$last ne {} && [samples_other_clock $last]} {
      fail "chain $chain ends on [$last getName], which samples another clock"
    }
    incr stitched $length
    append summary ", chain $chain $length"
  }
  if {$stitched != $scan_flops} {
    fail "$stitched of $scan_flops scan flops are on a chain"
  }

  # scan enable tree
  set enables 0
  set frontier [list [$block findNet scan_en]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      # clock gates join the tree's leaves after placement, so the fanout
      # limit holds at placement only
      if {$stage eq "place" && [llength $loads] > $scan_tree_fanout} {
        fail "scan enable net [$net getName] has [llength $loads] loads"
      }
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
          incr enables
        }
      }
    }
    set frontier $next
  }
  if {$enables < $scan_flops} {
    fail "scan_en reaches $enables enables for $scan_flops scan flops"
  }
}

puts $summary
if {[llength $failures] > 0} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  puts "floorplan check: [llength $failures] failures in $def_file"
  exit 1
}
puts "floorplan check: $stage passed"
