set flow_dir [file dirname [info script]]
set input_db $::env(FLOW_BUILD)/floorplan.odb
set skip_constraints 1
source $flow_dir/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}

# registers to swap
set registers {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unscanned 0
  foreach pattern $scan_unscanned {
    if {[string match $pattern $name]} {
      set unscanned 1
    }
  }
  if {$unscanned} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge inverted drive vt]} {
    error "register $name ($master) has no scan equivalent"
  }
  lappend registers $inst
}

# swap
# a flop with Q becomes a scan flop with an inverter behind its QN
set swapped 0
set inverters 0
foreach inst $registers {
  set old_master [[$inst getMaster] getName]
  regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $old_master -> edge inverted drive vt
  set new_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr {$inverted eq "N" ? "QN" : "Q"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_unread]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$inverted eq "N"} {
    [$scan_flop findITerm QN] connect $output_net
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverters
  }
  incr swapped
}
global_connect

set report [open $build_dir/reports/scan_swap.txt w]
puts $report "scan flops: $swapped, output inverters: $inverters"
puts $report "left unscanned: [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report

write_db $build_dir/scan.odb
