source [file dirname [info script]]/../flow/settings.tcl
set netlist $::env(RESET_NETLIST)
set top $::env(RESET_TOP)
set sdc_file $::env(RESET_SDC)
set reset_ports $::env(RESET_PORTS)
set_thread_count [expr {[info exists ::env(RESET_THREADS)] ? $::env(RESET_THREADS) : 2}]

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
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# netlist and functional constraints
read_verilog $netlist
link_design $top
read_sdc $sdc_file
puts "netlist: $netlist ($top), constraints: $sdc_file"

# each raw reset gets an arrival on its own clock, so that paths start there
foreach {port clock} $reset_ports {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}

# STA leaves the set and clear arcs out by default. With them in, a path
# from a raw reset or from another clock runs through an asynchronously
# cleared stage to whatever its output reaches within the cycle.
set sta_preset_clear_arcs_enabled 1

# asynchronous stages
set async_pins {}
set async_flops {}
foreach inst [get_cells -hierarchical *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {RESETN SETN}} {
      lappend async_pins $pin
      lappend async_flops [get_full_name $inst]
    }
  }
}
set async_flops [lsort -unique $async_flops]
puts "asynchronous stages: [llength $async_flops], set and clear pins: [llength $async_pins]"
if {[llength $async_flops] == 0} {
  puts "resets: FAIL, no flip-flop with an asynchronous set or clear was found"
  exit 1
}

# a buffer or inverter whose loads, through more buffers and inverters, are
# all scan inputs carries only the chain, which timing repair may hang on the
# first plain stage's output beside the second stage
proc scan_only {cell} {
  if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
    return 0
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $load lib_pin_name] ne "SI" && ![scan_only [get_cells -of_objects $load]]} {
        return 0
      }
    }
  }
  return 1
}

# endpoints reached through a set or clear arc
set path_ends [find_timing_paths -through $async_pins -unconstrained \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set aligning {}
set own 0
set unaligned {}
foreach path_end $path_ends {
  set pin [$path_end pin]
  set inst [get_cells -of_objects $pin]
  set inst_name [get_full_name $inst]
  if {$inst_name in $async_flops} {
    incr own
    continue
  }

  # the first plain stage may feed only the second one, through buffers and
  # inverters, and scan inputs
  set loads {}
  if {[get_property $pin lib_pin_name] eq "D"} {
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    while {[llength $outputs] > 0} {
      set loads {}
      foreach output $outputs {
        set net [get_nets -of_objects $output]
        if {$net eq ""} {
          continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          if {[get_property $load lib_pin_name] eq "SI" || [scan_only [get_cells -of_objects $load]]} {
            continue
          }
          lappend loads $load
        }
      }
      set outputs {}
      if {[llength $loads] == 1} {
        set cell [get_cells -of_objects [lindex $loads 0]]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          set outputs [get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
  }
  set second {}
  if {[llength $loads] == 1 && [get_property [lindex $loads 0] lib_pin_name] eq "D"} {
    set second [get_full_name [get_cells -of_objects [lindex $loads 0]]]
  }
  if {$second ne {} && $second ni $async_flops} {
    lappend aligning "$inst_name -> $second"
  } else {
    lappend unaligned [get_full_name $pin]
  }
}

puts "endpoints through a set or clear arc: [llength $path_ends]"
puts "  on the asynchronous stages themselves: $own"
puts "  first of two plain stages: [llength $aligning]"
foreach pair [lsort $aligning] {
  puts "    $pair"
}
puts "  other registers, clock gates and macros: [llength $unaligned]"
foreach pin [lrange [lsort $unaligned] 0 19] {
  puts "FAIL $pin"
}
if {[llength $unaligned] > 20} {
  puts "FAIL and [expr {[llength $unaligned] - 20}] more"
}

if {[llength $path_ends] == 0} {
  puts "resets: FAIL, no path was found through the asynchronous stages"
  exit 1
} elseif {[llength $unaligned] > 0} {
  puts "resets: FAIL, [llength $unaligned] endpoints see an asynchronous reset assertion directly"
  exit 1
} elseif {[llength $aligning] == 0} {
  puts "resets: FAIL, no asynchronous stage is followed by two plain stages"
  exit 1
}
puts "resets: PASS"
