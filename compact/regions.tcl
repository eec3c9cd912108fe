source [file dirname [info script]]/../flow/settings.tcl
set def_file $::env(REGIONS_DEF)

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# macro rows and pairs
array unset band
set column_x 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_lane\[([0-2])\]\.u_fifo\.u_bank([01])_(lo|hi|sb)\.u_macro$} $name -> lane bank part]} {
    error "macro $name has no region"
  }
  set box [$inst getBBox]
  set macro($lane,$bank,$part) $box
  set column_x [expr {max($column_x, [$box xMax] + $halo)}]
  if {![info exists band($lane)]} {
    set band($lane) [list [$box yMin] [$box yMax]]
  }
  set band($lane) [list [expr {min([lindex $band($lane) 0], [$box yMin])}] \
    [expr {max([lindex $band($lane) 1], [$box yMax])}]]
}
if {[array size macro] != 18} {
  error "expected 18 macros, found [array size macro]"
}

# regions as boxes, in order of report
set regions {}
set x0 [$core xMin]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [$core yMax]
lappend regions column "column by the east pins" [list $column_x $y0 $x1 $y1]
set strip_y0 $y0
foreach lane {0 1 2} label {"south strip" "strip above lane 0" "strip above lane 1"} {
  lassign $band($lane) band_y0 band_y1
  lappend regions strip_$lane $label [list $x0 $strip_y0 $column_x [expr {$band_y0 - $halo}]]
  set strip_y0 [expr {$band_y1 + $halo}]
}
lappend regions strip_3 "strip above lane 2" [list $x0 $strip_y0 $column_x $y1]
foreach lane {0 1 2} {
  lassign $band($lane) band_y0 band_y1
  foreach part $macro_pairs {
    lappend regions channel_${lane}_$part "channel, lane $lane $part" \
      [list [[lindex $macro($lane,0,$part)] xMax] [expr {$band_y0 - $halo}] \
        [[lindex $macro($lane,1,$part)] xMin] [expr {$band_y1 + $halo}]]
  }
}

proc inside {x y box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1}]
}

proc clipped {box other} {
  lassign $box ax0 ay0 ax1 ay1
  lassign $other bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# free row area of each region
array unset row_area
array unset cell_area
foreach {key label box} $regions {
  set row_area($key) 0.0
  set cell_area($key) 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_area($key) [expr {$row_area($key) + [clipped $box \
      [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]}]
  }
}

# standard cells by their centre, fill and decap left out
set outside 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set found 0
  foreach {key label region} $regions {
    if {[inside $x $y $region]} {
      set cell_area($key) [expr {$cell_area($key) + $area}]
      set found 1
      break
    }
  }
  if {!$found} {
    set outside [expr {$outside + $area}]
  }
}

# report
set scale [expr {double($dbu) * $dbu}]
set total_rows 0.0
set total_cells 0.0
puts [format "%-28s %10s %10s %8s" region "rows um2" "cells um2" density]
foreach {key label box} $regions {
  puts [format "%-28s %10.1f %10.1f %7.1f%%" $label [expr {$row_area($key) / $scale}] \
    [expr {$cell_area($key) / $scale}] [expr {100.0 * $cell_area($key) / max($row_area($key), 1)}]]
  set total_rows [expr {$total_rows + $row_area($key)}]
  set total_cells [expr {$total_cells + $cell_area($key)}]
}
puts [format "%-28s %10.1f %10.1f %7.1f%%" "every region" [expr {$total_rows / $scale}] \
  [expr {$total_cells / $scale}] [expr {100.0 * $total_cells / $total_rows}]]
puts [format "cells outside every region: %.1f um2" [expr {$outside / $scale}]]
puts [format "column from x = %.3f um" [expr {double($column_x) / $dbu}]]
