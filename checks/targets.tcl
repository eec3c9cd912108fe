source [file dirname [info script]]/../flow/settings.tcl
set def_file $::env(TARGETS_DEF)
set spef_file [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : ""}]
set sdc_file $::env(TARGETS_SDC)
set netlists $::env(TARGETS_NETLISTS)
set hold_pattern [expr {[info exists ::env(TARGETS_HOLD_PATTERN)] ? $::env(TARGETS_HOLD_PATTERN) : "hold*"}]
set_thread_count [expr {[info exists ::env(TARGETS_THREADS)] ? $::env(TARGETS_THREADS) : 2}]

set slvt_limit 28.0
set hold_limit 10.0
set expected_macros {fakeram_256x64 12 fakeram7_256x32 6}
set macro_limit 24
set withdrawn fakeram_256x128

set failures 0
set results {}

proc result {name figure limit verdict} {
  lappend ::results [list $name $figure $limit $verdict]
  if {$verdict ne "PASS"} {
    incr ::failures
  }
}

proc verdict {passed} {
  return [expr {$passed ? "PASS" : "FAIL"}]
}

# macro counts against the plan, from {master count} pairs
proc check_macros {source counts} {
  foreach {master expected} $::expected_macros {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    result "$source: $master" $found "= $expected" [verdict [expr {$found == $expected}]]
  }
  set total 0
  dict for {master found} $counts {
    incr total $found
    if {$master ne $::withdrawn && ![dict exists $::expected_macros $master]} {
      result "$source: unplanned macro $master" $found "= 0" FAIL
    }
  }
  result "$source: macros in all" $total "<= $::macro_limit" [verdict [expr {$total <= $::macro_limit}]]
  set found [expr {[dict exists $counts $::withdrawn] ? [dict get $counts $::withdrawn] : 0}]
  result "$source: $::withdrawn" $found "= 0" [verdict [expr {$found == 0}]]
}

# libraries, slow corner
foreach vt $vt_tags {
  foreach group {AO_ OA_ SIMPLE_} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# layout
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
# the withdrawn shape's view is read too, so that a layout holding it loads and fails
read_lef $platform_dir/lef/$withdrawn.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "layout: $def_file"

# cells by threshold and hold buffers
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set unknown_masters {}
set layout_macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    dict incr layout_macros $master_name
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    lappend unknown_masters $master_name
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$vt eq "SL"} {
    incr slvt_cells
  }
  if {[string match $hold_pattern [string map {\\ {}} [$inst getName]]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

if {[llength $unknown_masters] > 0} {
  result "cells of no known threshold" [llength $unknown_masters] "= 0" FAIL
  puts "cells of no known threshold: [lsort -unique $unknown_masters]"
}
if {$cells == 0} {
  result "SLVT share of cells" "no cells" "<= $slvt_limit%" FAIL
  result "hold buffer share of cell area" "no cells" "< $hold_limit%" FAIL
} else {
  set slvt_share [expr {100.0 * $slvt_cells / $cells}]
  result "SLVT share of cells" [format "%.1f%% (%d of %d)" $slvt_share $slvt_cells $cells] \
    "<= $slvt_limit%" [verdict [expr {$slvt_share <= $slvt_limit}]]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  result "hold buffer share of cell area" \
    [format "%.2f%% (%d cells named %s, %.1f of %.1f um2)" $hold_share $hold_cells $hold_pattern \
      $hold_area $cell_area] \
    "< $hold_limit%" [verdict [expr {$hold_share < $hold_limit}]]
}

# macros and the withdrawn shape
check_macros layout $layout_macros
if {[llength $netlists] == 0} {
  result "netlists" "none given" "" FAIL
}
foreach netlist $netlists {
  if {![file readable $netlist]} {
    result "$netlist" "not readable" "" FAIL
    continue
  }
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set counts [dict create]
  foreach {line master} [regexp -all -inline -line {^\s*(fakeram\w*)\s+\S+\s*\(} $text] {
    dict incr counts $master
  }
  check_macros $netlist $counts
  set mentions [regexp -all "\\m$withdrawn\\M" $text]
  result "$netlist: any mention of $withdrawn" $mentions "= 0" [verdict [expr {$mentions == 0}]]
}

# timing at the slow corner
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "parasitics: $spef_file"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# a clock port that drives its registers directly has no tree yet, so stays ideal
set clock_net [[$block findBTerm core_clk] getNet]
if {[llength [$clock_net getITerms]] > 64} {
  puts "clocks: ideal, core_clk has no tree"
} else {
  set_propagated_clock [all_clocks]
  puts "clocks: propagated"
}

# slip loop of each lane
set counters {good_run bad_count header_count locked}
for {set lane 0} {$lane < 3} {incr lane} {
  set prefix "*g_lane?${lane}?.u_front_end"
  set avail_clocks [get_pins -quiet "$prefix.avail?*/CLK"]
  set avail_inputs [get_pins -quiet "$prefix.avail?*/D"]
  set counter_inputs {}
  foreach counter $counters {
    set counter_inputs [concat $counter_inputs [get_pins -quiet "$prefix.$counter*/D"]]
  }
  foreach {group endpoints} [list "avail to avail" $avail_inputs "avail to lock counters" $counter_inputs] {
    set name "lane $lane slip loop, $group"
    if {[llength $avail_clocks] < 9 || [llength $endpoints] == 0} {
      result $name "[llength $avail_clocks] avail registers, [llength $endpoints] ends" "" FAIL
      continue
    }
    set paths [find_timing_paths -from $avail_clocks -to $endpoints -path_delay max \
      -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      result $name "no path" ">= 0 ps" FAIL
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    result $name [format "%.1f ps slack" $slack] ">= 0 ps" [verdict [expr {$slack >= 0}]]
    report_checks -from $avail_clocks -to $endpoints -path_delay max -format full_clock_expanded \
      -digits 1
  }
}

# summary
puts ""
foreach row $results {
  lassign $row name figure limit verdict
  puts [format "%-4s  %-64s  %-36s  %s" $verdict $name $figure $limit]
}
if {$failures > 0} {
  puts "targets: $failures FAIL"
  exit 1
}
puts "targets: PASS, [llength $results] figures"
exit 0
