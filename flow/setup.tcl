source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set netlist_file $::env(FLOW_NETLIST)
set sdc_files(func) $::env(FLOW_SDC)
set sdc_files(shift) $::env(FLOW_SHIFT_SDC)
set_thread_count $::env(FLOW_THREADS)
file mkdir $build_dir/reports

# libraries by corner
# each file is read once, and the scenes of every mode pick theirs by corner
foreach corner $corners {
  set tag $corner_tag($corner)
  set corner_libraries($corner) {}
  foreach vt $vt_tags {
    foreach group {AO_ OA_ SIMPLE_} {
      lappend corner_libraries($corner) \
        $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_${tag}_nldm_211120.lib.gz
    }
    lappend corner_libraries($corner) \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend corner_libraries($corner) $platform_dir/lib/NLDM/$master.lib
  }
}
set library_files {}
foreach corner $corners {
  foreach file $corner_libraries($corner) {
    if {$file ni $library_files} {
      lappend library_files $file
      read_liberty $file
    }
  }
}

# design
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_verilog $netlist_file
  link_design $design
}

# constraints
# a stage that rebuilds instances reads none, since its changes would drop
# the exceptions that name them
if {![info exists skip_constraints]} {
  source $flow_dir/constraints.tcl
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
    }
  }
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# constraint coverage
proc check_constraints {report_file} {
  file delete $report_file
  foreach mode $::modes {
    set_mode $mode
    tee -file $report_file -append -quiet {
      check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
  }
  set stream [open $report_file]
  set text [read $stream]
  close $stream
  if {[regexp {There (is|are|were) } $text]} {
    puts $text
    error "check_setup found unconstrained or unclocked logic, see $report_file"
  }
}

# propagated clocks
proc propagate_clocks {} {
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# supply pin check
proc check_supply_pins {block} {
  global_connect
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# slack by scene
proc report_scene_slacks {report_file} {
  set stream [open $report_file a]
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      set line "$scene"
      foreach {check delay} {setup max hold min} {
        set slacks [lmap end [find_timing_paths -path_delay $delay -corner $scene] {$end slack}]
        if {[llength $slacks] == 0} {
          append line " $check none"
        } else {
          append line [format " %s %.1f" $check [expr {1e12 * [tcl::mathfunc::min {*}$slacks]}]]
        }
      }
      puts $stream $line
    }
  }
  close $stream
}

# hold slack that the registers driving a macro gain from its early clock
proc macro_lead {macro} {
  set ends [find_timing_paths -path_delay min -corner [lindex $::modes 0]_fast \
    -to [get_cells [$macro getName]] -group_path_count 100 -endpoint_path_count 1]
  return [tcl::mathfunc::min {*}[lmap end $ends {expr {1e12 * [$end clk_skew]}}]]
}
