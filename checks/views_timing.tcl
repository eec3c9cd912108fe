source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set sdc_file $::env(VIEWS_SDC)
set out $::env(VIEWS_OUT)
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 2}]
set ideal_ports [expr {[info exists ::env(VIEWS_IDEAL_PORTS)] && $::env(VIEWS_IDEAL_PORTS)}]

# libraries of one corner
array set corner_tag {slow SS typical TT fast FF}
set tag $corner_tag($corner)
foreach vt $vt_tags {
  foreach group {AO_ OA_ SIMPLE_} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_${tag}_nldm_211120.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# routed netlist
read_verilog $::env(VIEWS_NETLIST)
link_design $design

# constraints
# with ideal ports, the inputs switch in no time and the outputs see no load
# outside, which is where every table of the views starts
if {!$ideal_ports} {
  # parasitics first, as sign-off reads them, since the block's own port
  # budgets count from the extracted tree
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
} else {
  set sdc_in [open $sdc_file]
  set sdc_out [open $out.sdc w]
  while {[gets $sdc_in line] >= 0} {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
  read_sdc $out.sdc
  set_input_transition 0 [all_inputs]
  set_load 0 [all_outputs]
  read_spef $::env(VIEWS_SPEF)
}
set_propagated_clock [all_clocks]

# worst slack over all paths, from inputs and to outputs
proc worst {delay args} {
  set slacks [lmap end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    get_property $end slack
  }]
  if {[llength $slacks] == 0} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}
set stream [open $out.slacks w]
foreach {check delay} {setup max hold min} {
  set line [list $check [worst $delay] [worst $delay -from [all_inputs]] [worst $delay -to [all_outputs]]]
  puts $stream $line
  puts "worst $line"
}
close $stream

if {!$ideal_ports} {
  exit
}

# each clock's least period, and the cell library whose operating point the
# views must give
set stream [open $out.arcs w]
with_output_to_variable periods {report_clock_min_period}
foreach line [split $periods \n] {
  if {[regexp {^(\S+) period_min = (\S+)} $line -> clock period]} {
    puts $stream [list period $clock $period]
  }
}
puts $stream [list library $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]

# the worst path of each port and edge, as slack, port arrival and clocks
proc worst_end {args} {
  set worst {}
  foreach end [find_timing_paths -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}
proc clock_name {clock} {
  return [expr {$clock eq "" ? "-" : [get_name $clock]}]
}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set end [worst_end -${edge}_from $port -path_delay $delay]
      if {$end eq ""} continue
      set start [lindex [get_property $end points] 0]
      puts $stream [list input $name $edge $check [get_property $end slack] [get_property $start arrival] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
    }
  }
}
# the views carry clock-to-output delays without derates, which the top
# applies to the block's arcs as to any cell's, but setup and hold with the
# block's derates inside, since a top derates no checks
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {side delay} {late max early min} {
      set end [worst_end -${edge}_to $port -path_delay $delay]
      if {$end eq ""} continue
      set finish [lindex [get_property $end points] end]
      puts $stream [list output $name $edge $side [get_property $end slack] [get_property $finish arrival] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
    }
  }
}
close $stream
