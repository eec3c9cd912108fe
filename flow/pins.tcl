set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# even spread along one edge
proc place_edge_pins {ports edge low high layers} {
  set count [llength $ports]
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_x1 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west, lanes beside their strips
for {set lane 0} {$lane < 3} {incr lane} {
  set low [expr {[[$macro($lane,0,lo) getBBox] yMax] / double($dbu) + $macro_halo}]
  if {$lane < 2} {
    set high [expr {[[$macro([expr {$lane + 1}],0,lo) getBBox] yMin] / double($dbu) - $macro_halo}]
  } else {
    set high [expr {$core_y1 - $pin_corner_space}]
  }
  set data [bus rx_lane${lane}_data 64]
  set ports [concat [lrange $data 0 31] rx_lane${lane}_valid [lrange $data 32 63]]
  place_edge_pins $ports west $low $high $pin_hor_layers
}

# east, output rows
set ports [concat [bus row_data 396] row_valid row_cw_start [bus row_lanes 2]]
place_edge_pins $ports east [expr {$core_y0 + $pin_corner_space}] \
  [expr {$core_y1 - $pin_corner_space}] $pin_hor_layers

# south, register port and status
set ports [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
  [bus apb_pwdata 32] [bus apb_pstrb 4] [bus apb_pprot 3] \
  apb_presetn apb_pclk [bus apb_prdata 32] apb_pready apb_pslverr \
  [bus st_lane_lock 3] st_aligned]
place_edge_pins $ports south [expr {$core_x0 + $pin_corner_space}] \
  $macro_east $pin_ver_layer

# north, clock, reset and scan
set ports {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend ports scan_en core_rst_n core_clk scan_mode
for {set chain 4} {$chain < 8} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $ports north [expr {$core_x0 + $pin_corner_space}] \
  [expr {$core_x1 - $pin_corner_space}] $pin_ver_layer

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
