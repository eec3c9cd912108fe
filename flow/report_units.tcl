source [file dirname [info script]]/settings.tcl
set def_file $::env(UNITS_DEF)
set report_file $::env(UNITS_REPORT)

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "layout: $def_file"

# rows by instance name
set unit_rows {}
for {set lane 0} {$lane < 3} {incr lane} {
  lappend unit_rows front_end_$lane "lane $lane front end" [format {^g_lane\[%d\]\.u_front_end\.} $lane]
}
for {set lane 0} {$lane < 3} {incr lane} {
  lappend unit_rows fifo_$lane "lane $lane FIFO" [format {^g_lane\[%d\]\.u_fifo\.} $lane]
}
lappend unit_rows \
  controller "alignment controller" {^u_controller\.} \
  crossbar "crossbar" {^u_crossbar\.(?!g_queue\[)} \
  head_queues "head queues" {^u_crossbar\.g_queue\[} \
  register_slice "register slice" {^u_register_slice\.} \
  control_registers "control registers" {^u_control_registers\.} \
  reset_synchronizers "reset synchronizers" {^u_(core_reset|apb_reset|core_reset_flag)\.}
set flow_rows {
  scan_tree "scan enable tree and scan output gates" {^(scan_en_tree_\d+_\d+|scan_out_gate_\d+)$}
  clock_tree "clock tree buffers and delay cells" {^(clkbuf_.*|macro_clock_\d+(_\d+)?|apb_clock_delay_\d+)$}
  repair "timing repair buffers" {^(rebuffer|load_slew)\d+$}
  hold "hold buffers" {^hold\d+$}
  ports "port buffers" {^((input|output)\d+|.*_port_buffer)$}
}
# synthesized logic carries no unit in its name
set logic_pattern {^_\d+_$}

set name_rules {}
set labels [dict create]
set unit_keys {}
foreach {key label pattern} $unit_rows {
  lappend name_rules $key $pattern
  dict set labels $key $label
  lappend unit_keys $key
}
foreach {key label pattern} $flow_rows {
  lappend name_rules $key $pattern
  dict set labels $key $label
}
lappend name_rules logic $logic_pattern
dict set labels scan_flops "scan flip-flops, area over plain flops"
dict set labels macros "SRAM macros"
dict set labels taps "taps and end caps"
dict set labels fill "fill"
dict set labels decap "decap"

proc matching_rules {name} {
  set matches {}
  foreach {key pattern} $::name_rules {
    if {[regexp $pattern $name]} {
      lappend matches $key
    }
  }
  return $matches
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# every instance in exactly one row
set unmatched {}
set ambiguous {}
array unset row_of
array unset inst_of
array unset unit_of
array unset open
foreach inst [$block getInsts] {
  set id [$inst getId]
  set inst_of($id) $inst
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set row_of($id) macros
    set units [matching_rules $name]
    if {[llength $units] == 1 && [lindex $units 0] in $unit_keys} {
      set unit_of($id) [lindex $units 0]
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name -> kind]} {
    set row_of($id) [dict get {TAPCELL taps FILLER fill DECAP decap} $kind]
    continue
  }
  set matches [matching_rules $name]
  if {[llength $matches] == 0} {
    lappend unmatched "$name ($master_name)"
    continue
  }
  if {[llength $matches] > 1} {
    lappend ambiguous "$name ([join $matches {, }])"
    continue
  }
  set key [lindex $matches 0]
  if {$key eq "logic"} {
    set open($id) 1
  } elseif {$key in $unit_keys} {
    set row_of($id) $key
    set unit_of($id) $key
  } else {
    set row_of($id) $key
    set open($id) 1
  }
}
if {[llength $unmatched] > 0} {
  puts "cells that match no row: [llength $unmatched]"
  foreach entry [lrange $unmatched 0 19] {
    puts "  $entry"
  }
  error "[llength $unmatched] cells match no row"
}
if {[llength $ambiguous] > 0} {
  foreach entry [lrange $ambiguous 0 19] {
    puts "  $entry"
  }
  error "[llength $ambiguous] cells match more than one row"
}

# unit of the synthesized logic
# a logic cell counts with the nearest registers, macros or clock gates that
# its output reaches through other logic and the flow's buffers, in the unit
# of most of them, or of the one listed first at a tie
proc majority {units} {
  set counts [dict create]
  foreach unit $units {
    dict incr counts $unit
  }
  set best {}
  set best_count 0
  foreach unit $::unit_keys {
    if {[dict exists $counts $unit] && [dict get $counts $unit] > $best_count} {
      set best $unit
      set best_count [dict get $counts $unit]
    }
  }
  return $best
}

proc spread {frontier direction} {
  while {[llength $frontier] > 0} {
    array unset votes
    foreach id $frontier {
      set unit $::reached($id)
      foreach iterm [$::inst_of($id) getITerms] {
        if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
            continue
          }
          set other_id [[$other getInst] getId]
          if {[info exists ::open($other_id)] && ![info exists ::reached($other_id)]} {
            lappend votes($other_id) $unit
          }
        }
      }
    }
    set frontier {}
    foreach id [array names votes] {
      set ::reached($id) [majority $votes($id)]
      lappend frontier $id
    }
  }
}

proc logic_reached {} {
  set count 0
  foreach id [array names ::open] {
    if {![info exists ::row_of($id)] && [info exists ::reached($id)]} {
      incr count
    }
  }
  return $count
}

array unset reached
array set reached [array get unit_of]
spread [array names unit_of] back
set backward [logic_reached]

# logic that reaches no register, such as a cell that drives only a port,
# goes with the nearest unit that drives it
spread [array names reached] forward
set forward [expr {[logic_reached] - $backward}]

set logic_count 0
set unplaced {}
foreach id [array names open] {
  if {[info exists row_of($id)]} {
    continue
  }
  incr logic_count
  if {![info exists reached($id)]} {
    lappend unplaced [string map {\\ {}} [$inst_of($id) getName]]
    continue
  }
  set row_of($id) $reached($id)
}
puts "logic cells: $logic_count, $backward by the registers they reach, $forward by the unit that drives them"
if {[llength $unplaced] > 0} {
  puts "logic cells connected to no unit: [lrange $unplaced 0 19]"
  error "[llength $unplaced] logic cells reach no unit"
}

# counts and areas
# a scan flop counts in its unit at the area of the plain flop of the same
# edge, drive and threshold, and the difference goes to the scan row
set row_keys [concat $unit_keys scan_tree scan_flops clock_tree repair hold ports macros taps fill decap]
foreach key $row_keys {
  set cells($key) 0
  set registers($key) 0
  set area($key) 0.0
}
set total_area 0.0
foreach id [array names inst_of] {
  set key $row_of($id)
  set master [$inst_of($id) getMaster]
  set master_name [$master getName]
  set cell_area [master_area $master]
  set total_area [expr {$total_area + $cell_area}]
  incr cells($key)
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    incr registers($key)
  }
  if {[regexp {^SDF([HL])x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    set plain NULL
    foreach candidate [list DFF${edge}QNx$drive DFF${edge}Qx$drive] {
      set plain [$db findMaster ${candidate}_ASAP7_75t_$vt]
      if {$plain ne "NULL"} {
        break
      }
    }
    if {$plain eq "NULL"} {
      error "scan flop $master_name has no plain flop of its drive"
    }
    set plain_area [master_area $plain]
    set area($key) [expr {$area($key) + $plain_area}]
    set area(scan_flops) [expr {$area(scan_flops) + $cell_area - $plain_area}]
  } else {
    set area($key) [expr {$area($key) + $cell_area}]
  }
}

# sums
set standard_keys [lrange $row_keys 0 end-4]
foreach name {standard all} keys [list $standard_keys $row_keys] {
  set sum_cells($name) 0
  set sum_registers($name) 0
  set sum_area($name) 0.0
  foreach key $keys {
    incr sum_cells($name) $cells($key)
    incr sum_registers($name) $registers($key)
    set sum_area($name) [expr {$sum_area($name) + $area($key)}]
  }
}
if {$sum_cells(all) != [llength [$block getInsts]]} {
  error "rows hold $sum_cells(all) cells, the layout [llength [$block getInsts]]"
}
if {abs($sum_area(all) - $total_area) > 0.01} {
  error [format "rows hold %.2f um2, the layout %.2f um2" $sum_area(all) $total_area]
}

# table
proc grouped {value} {
  set text [expr {[string is integer $value] ? $value : [format %.1f $value]}]
  regexp {^(\d+)(.*)$} $text -> digits rest
  while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $digits$rest
}
set rule "[string repeat = 40]  [string repeat = 7]  [string repeat = 9]  [string repeat = 10]"
set lines [list $rule [format "%-40s  %7s  %9s  %10s" unit cells registers "area (um2)"] $rule]
proc table_line {label cell_count register_count cell_area} {
  return [format "%-40s  %7s  %9s  %10s" $label [grouped $cell_count] [grouped $register_count] \
    [grouped $cell_area]]
}
foreach key $standard_keys {
  lappend lines [table_line [dict get $labels $key] $cells($key) $registers($key) $area($key)]
}
lappend lines [table_line "standard cells" $sum_cells(standard) $sum_registers(standard) $sum_area(standard)]
foreach key {macros taps fill decap} {
  lappend lines [table_line [dict get $labels $key] $cells($key) $registers($key) $area($key)]
}
lappend lines [table_line "every instance" $sum_cells(all) $sum_registers(all) $sum_area(all)]
lappend lines $rule

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "units: written to $report_file"
