set flow_dir [file normalize [file dirname [info script]]/../flow]
set input_db $::env(SIZE_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set block [ord::get_db_block]
propagate_clocks
foreach mode $modes {
  foreach corner $corners {
    read_spef -corner ${mode}_$corner $::env(SIZE_SPEF)
  }
}
set report_file $::env(SIZE_REPORT)
set stream [open $report_file w]
puts $stream "layout: $input_db"
puts $stream "parasitics: $::env(SIZE_SPEF)"
puts $stream "constraints: $sdc_files(func), $sdc_files(shift)"

# worst and total negative slack by scene
puts $stream "\nscene         setup_wns_ps  setup_tns_ps  failing  hold_wns_ps  hold_tns_ps  failing"
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set line [format "%-12s" $scene]
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      set worst 0.0
      set total 0.0
      foreach end $ends {
        set slack [expr {1e12 * [$end slack]}]
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
      }
      append line [format "  %12.1f  %12.1f  %7d" $worst $total [llength $ends]]
    }
    puts $stream $line
  }
}

# failing setup endpoints by unit, slow corner
set units {
  "lane front ends"        {^g_lane\[\d\]\.u_front_end\.}
  "deskew FIFOs"           {^g_lane\[\d\]\.u_fifo\.}
  "alignment controller"   {^u_controller\.}
  "head queues"            {^u_crossbar\.g_queue\[}
  "crossbar"               {^u_crossbar\.}
  "register slice"         {^u_register_slice\.}
  "control registers"      {^u_control_registers\.}
  "macros"                 {^g_lane\[\d\]\.u_fifo\..*u_macro$}
  "output ports"           {^(row|st|apb)_}
}
set ends [find_timing_paths -path_delay max -corner func_slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0]
array unset unit_count
array unset unit_worst
foreach end $ends {
  set pin [get_full_name [$end pin]]
  set owner [string map {\\ {}} [regsub {/[^/]+$} $pin {}]]
  set unit other
  foreach {label pattern} $units {
    if {[regexp $pattern $owner]} {
      set unit $label
      break
    }
  }
  incr unit_count($unit)
  set slack [expr {1e12 * [$end slack]}]
  if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
    set unit_worst($unit) $slack
  }
}
puts $stream "\nfailing setup endpoints at func_slow by unit"
puts $stream [format "%-24s %8s %10s" unit endpoints worst_ps]
foreach {label pattern} [concat $units {other {}}] {
  if {[info exists unit_count($label)]} {
    puts $stream [format "%-24s %8d %10.1f" $label $unit_count($label) $unit_worst($label)]
  }
}
close $stream

# worst path of each group, slow corner
set front {*g_lane?*?.u_front_end}
set groups [list \
  "slip loop, avail to avail" [list -from [get_pins $front.avail*/CLK] -to [get_pins $front.avail*/D]] \
  "slip loop, avail to lock counters" [list -from [get_pins $front.avail*/CLK] \
    -to [get_pins [list $front.good_run*/D $front.bad_count*/D $front.header_count*/D $front.locked*/D]]] \
  "FIFO write" [list -to [get_pins {*g_lane?*?.u_fifo.write_*/D *g_lane?*?.u_fifo.g_bank*write_data*/D}]] \
  "FIFO counts and held_count" [list -to [get_pins {*g_lane?*?.u_fifo.held_count*/D *g_lane?*?.u_fifo.stored_count*/D *g_lane?*?.u_fifo.fifo_count*/D}]] \
  "macro read to capture registers" [list -from [get_cells -filter "ref_name =~ fakeram*" *]] \
  "capture registers to crossbar input registers" [list -from [get_pins {*g_lane?*?.u_fifo.fill_*/CLK}] \
    -to [get_pins {*u_crossbar.g_queue*/D}]] \
  "head queues" [list -to [get_pins {*u_crossbar.g_queue*/D *u_crossbar.g_queue*/ENA}]] \
  "crossbar" [list -to [get_pins {*u_crossbar.row_*/D *u_crossbar.take_*/D *u_crossbar.plan*/D *u_crossbar.g_carry*/D *u_crossbar.g_take*/D *u_crossbar.three_lanes*/D *u_crossbar.parity*/D}]] \
  "alignment controller" [list -to [get_pins {*u_controller.*/D}]] \
  "event counters" [list -to [get_pins {*u_control_registers.g_counter*/D}]] \
  "register request into the core" [list -from [get_pins {*u_register_slice.request_*/CLK}]] \
  "crossbar to rows" [list -to [get_ports row_*]] \
  "lane inputs" [list -from [get_ports rx_*]] \
  "status outputs" [list -to [get_ports st_*]] \
  "register slice, APB side" [list -to [get_pins {*u_register_slice.*/D}]] \
]

# slack and failing endpoints of each group
set stream [open $report_file a]
puts $stream "\nworst setup slack at func_slow by group"
puts $stream [format "%-48s %10s %8s" group worst_ps failing]
foreach {label options} $groups {
  set ends [find_timing_paths {*}$options -path_delay max -corner func_slow -group_path_count 1000000 \
    -endpoint_path_count 1]
  set worst {}
  set failing 0
  foreach end $ends {
    set slack [expr {1e12 * [$end slack]}]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq {}} {
    close $stream
    error "group $label has no path"
  }
  puts $stream [format "%-48s %10.1f %8d" $label $worst $failing]
}
close $stream

foreach {label options} $groups {
  set stream [open $report_file a]
  puts $stream "\n$label"
  close $stream
  tee -file $report_file -append -quiet [concat report_checks $options \
    {-path_delay max -corner func_slow -format full_clock_expanded -fields {fanout cap slew} -digits 1}]
}
