set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macros by name
array unset macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_lane\[([0-2])\]\.u_fifo\.u_bank([01])_(lo|hi|sb)\.u_macro$} $name -> lane bank part]} {
    error "macro $name has no place in the floorplan"
  }
  set macro($lane,$bank,$part) $inst
}
if {[array size macro] != 18} {
  error "expected 18 macros, found [array size macro]"
}

# one row of three facing pairs per lane
# bank 0 is mirrored so that its pins face bank 1 across the channel
set macro_height [expr {[[$macro(0,0,lo) getMaster] getHeight] / double($dbu)}]
set strip_height [expr {($core_y1 - $core_y0 - 3 * $macro_height) / (3 + $strip_bottom_weight)}]
for {set lane 0} {$lane < 3} {incr lane} {
  set y [expr {$core_y0 + $strip_bottom_weight * $strip_height + $lane * ($macro_height + $strip_height)}]
  set y [expr {round($y / $macro_grid_y) * $macro_grid_y}]
  set x [expr {$core_x0 + $macro_west_margin}]
  foreach part $macro_pairs {
    set width [expr {[[$macro($lane,0,$part) getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name [$macro($lane,0,$part) getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $macro_channel}]
    place_macro -macro_name [$macro($lane,1,$part) getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $width + $macro_pair_gap}]
  }
}
set macro_east [expr {$x - $macro_pair_gap}]

# legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach key [lsort [array names macro]] {
  set inst $macro($key)
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set name [$inst getName]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  set expected [expr {[lindex [split $key ,] 1] == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    error "macro $name is [$inst getOrient], not $expected"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macro $name overlaps another macro"
    }
  }
  lappend boxes $box
}
