# gatesyn tools/synth.tcl [NAME=VALUE ..] RTL files ..
set settings [dict create \
  OUT build/synth \
  SDC constraints/lane_aggregator_func.sdc \
  CROSSBAR_BLOCKS 3 \
  THREADS 4 \
  THRESHOLDS {L R} \
  SLVT_MAX_PCT 28 \
  SRAM_256x64 12 \
  SRAM_256x32 6]
set sources {}
foreach word $argv {
  if {[regexp {^([A-Za-z_0-9]+)=(.*)$} $word -> key value]} {
    if {![dict exists $settings $key]} {
      error "unknown setting $key"
    }
    dict set settings $key $value
  } else {
    lappend sources $word
  }
}
if {![llength $sources]} {
  error "no RTL files given"
}
foreach key [dict keys $settings] {
  set [string tolower $key] [dict get $settings $key]
}
file mkdir $out
set_thread_count $threads

# libraries, slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach flavor $thresholds {
  lappend libraries \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}

# the macros come last, since the first library sets the units (ps, fF)
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
read_liberty $libraries
set list_file [open $out/liberty.txt w]
puts $list_file [join $libraries \n]
close $list_file

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor $thresholds {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef
read_lef $lefs
flow_source $platform/setRC.tcl

# cells
# fractional drives are barred as in the layout flow, and flops without a
# scan twin because the scan swap maps DFFHQN to SDFH. DFFASRHQN stays for
# the reset synchronizers, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# registers keep their names, values and polarity for the equivalence check
set_reset_inputs {core_rst_n apb_presetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top lane_aggregator -parameter CROSSBAR_BLOCKS=$crossbar_blocks $sources
link_design lane_aggregator

# clock gates, also those whose enable is constant at this width
set_dont_touch [get_cells *.u_icg]

read_sdc -read_dir /opt/signoff $sdc

# each crossing is one wire between flops, bounded in layout by the
# constraints' maximum delays. The estimate keeps one required time a pin, so
# those bounds pull the synchronizers' other inputs down to about 100 ps:
# synthesis builds each clock for itself instead.
set_clock_groups -asynchronous -group core_clk -group apb_pclk

# paths between registers are built 5% late, on top of the constraints'
# derate, as room for what placement and the clock tree lose
set_layout_estimate -figures {derate 0.05}

# build
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

# macros and threshold mix
set cells [get_cells *]
set total [llength $cells]
set macros [dict create fakeram_256x64 0 fakeram7_256x32 0]
set slvt 0
foreach cell $cells {
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref]} {
    dict incr macros $ref
  } elseif {[string match *_ASAP7_75t_SL $ref]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / $total}]
set summary [open $out/summary.txt w]
puts $summary "crossbar_blocks $crossbar_blocks"
puts $summary "cells $total"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" $slvt_pct]
dict for {macro count} $macros {
  puts $summary "$macro $count"
}
puts $summary "worst_slack_ideal_ps [format %.1f [worst_slack -max]]"
close $summary

set problems {}
set expected [dict create fakeram_256x64 $sram_256x64 fakeram7_256x32 $sram_256x32]
dict for {macro count} $macros {
  set wanted [expr {[dict exists $expected $macro] ? [dict get $expected $macro] : 0}]
  if {$count != $wanted} {
    lappend problems "$count $macro, expected $wanted"
  }
}
if {$slvt_pct > $slvt_max_pct} {
  lappend problems [format "%.1f%% of cells are SLVT, above %s%%" $slvt_pct $slvt_max_pct]
}
if {[llength $problems]} {
  puts stderr "synthesis rejected: [join $problems {; }]"
  exit 1
}

write_netlist $out/lane_aggregator.v
