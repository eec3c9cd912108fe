tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# short rows beside macros
# tapcell can leave a row under 14 um beside a macro without a tap, so every
# row is walked and a tap is added wherever a site lies out of reach
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [expr {round($tap_reach * $dbu)}]
array unset row_taps
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lappend row_taps([lindex [$inst getLocation] 1]) [lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set site_step [$row getSpacing]
  set positions {}
  if {[info exists row_taps($y)]} {
    foreach x $row_taps($y) {
      if {$x >= $x0 && $x < $x1} {
        lappend positions $x
      }
    }
  }
  set positions [lsort -integer $positions]
  set wanted {}
  if {[llength $positions] == 0} {
    set wanted [list $x0 [expr {$x1 - $tap_width}]]
  } else {
    if {[lindex $positions 0] - $x0 > $reach} {
      lappend wanted $x0
    }
    if {$x1 - [lindex $positions end] - $tap_width > $reach} {
      lappend wanted [expr {$x1 - $tap_width}]
    }
    foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
      if {$right - $left > 2 * $reach} {
        set middle [expr {($left + $right) / 2}]
        lappend wanted [expr {$x0 + (($middle - $x0) / $site_step) * $site_step}]
      }
    }
  }
  foreach x $wanted {
    set inst [odb::dbInst_create $block $tap "TAP_ROW_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}
puts "taps added in short rows: $added"
