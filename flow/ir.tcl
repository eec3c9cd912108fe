# static drop of both rails on the design in memory
# needs: block, ir_dir, ir_power_file ("" for the powers that timing gives
# in the first scene)

# sheet resistance per layer and resistance per cut, from the platform's
# per-micron figures at minimum width; M8 and M9 have none there and take M7's
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
foreach {layer ohms_per_um} {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311} {
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  set sheet($layer) [expr {$ohms_per_um * $width}]
}
set sheet(M8) $sheet(M7)
set sheet(M9) $sheet(M7)
foreach {layer ohms} [array get sheet] {
  [$tech findLayer $layer] setResistance $ohms
}
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}

# instance powers
# a macro draws at least the power that the specification gives its shape
file mkdir $ir_dir
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set given 0
if {$ir_power_file ne ""} {
  set stream [open $ir_power_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    if {$total == 0} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "instance $name of $ir_power_file is not in the layout"
    }
    set watts([$inst getName]) $total
  }
  close $stream
}
if {$ir_power_file eq ""} {
  set_mode [lindex $modes 0]
  foreach inst [$block getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
      continue
    }
    set total [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] end]
    if {$total > 0} {
      set watts([$inst getName]) $total
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $macro_power_mw $master]} {
    set floor [expr {1e-3 * [dict get $macro_power_mw $master]}]
    if {![info exists watts($name)] || $watts($name) < $floor} {
      set watts($name) $floor
    }
  }
}
foreach name [array names watts] {
  set_pdnsim_inst_power -inst $name -power $watts($name)
  incr given
}
puts "instance powers given: $given"

# both rails, fed at the supply pins on M9
set report $ir_dir/ir.txt
file delete $report
foreach net {VDD VSS} {
  tee -file $report -append -quiet \
    [list analyze_power_grid -net $net -voltage_file $ir_dir/$net.voltage.csv]
  write_pg_spice -net $net $ir_dir/$net.sp
}

# tracks that the straps take
# a track is taken where a strap, widened by the layer's spacing and half a
# signal wire, covers it; counted over the core, over the macros and over
# the crossbar column east of the macro rows
set core [$block getCoreArea]
set macro_boxes {}
set macro_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_east [expr {max($macro_east, [$box xMax] + round($macro_halo * $dbu))}]
  }
}
set regions [list core [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] \
  macros $macro_boxes \
  crossbar [list [list $macro_east [$core yMin] [$core xMax] [$core yMax]]]]
set stream [open $report a]
puts $stream "\nsignal tracks taken by the supply straps"
puts $stream [format "%-6s %-9s %8s %8s %7s" layer region tracks taken share]
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {region boxes} $regions {
    set tracks 0
    set taken 0
    foreach area $boxes {
      lassign $area ax0 ay0 ax1 ay1
      # a track is sampled along the area at its middle, where straps cross
      set across [expr {$vertical ? ($ay0 + $ay1) / 2 : ($ax0 + $ax1) / 2}]
      foreach position $positions {
        if {$vertical ? ($position < $ax0 || $position > $ax1) : ($position < $ay0 || $position > $ay1)} {
          continue
        }
        incr tracks
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$vertical} {
            set hit [expr {$position > $x0 - $reach && $position < $x1 + $reach && $across >= $y0 && $across <= $y1}]
          } else {
            set hit [expr {$position > $y0 - $reach && $position < $y1 + $reach && $across >= $x0 && $across <= $x1}]
          }
          if {$hit} {
            incr taken
            break
          }
        }
      }
    }
    puts $stream [format "%-6s %-9s %8d %8d %6.1f%%" $layer_name $region $tracks $taken \
      [expr {$tracks ? 100.0 * $taken / $tracks : 0}]]
  }
}
close $stream
