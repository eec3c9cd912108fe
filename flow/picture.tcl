source [file dirname [info script]]/settings.tcl
set image_width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 600}]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_PICTURE_DEF)
set block [ord::get_db_block]

# units by instance name
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[(\d)\\?\]\.} $name -> lane]} {
    set unit($inst) lane$lane
  } elseif {[regexp {^u_(crossbar|controller)\.} $name -> top]} {
    set unit($inst) $top
  } elseif {[regexp {^u_(control_registers|register_slice)\.} $name]} {
    set unit($inst) registers
  }
}

# neighbours over short signal nets
# scan pins are left out, because the chains are stitched by location and cross units
set neighbour_fanout 16
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {SI SE}} {
      lappend members [$iterm getInst]
    }
  }
  if {[llength $members] <= $neighbour_fanout} {
    foreach inst $members {
      lappend neighbours($inst) {*}$members
    }
  }
}

# synthesis names only registers, so the other cells take the unit most of
# their neighbours have, one ring of logic at a time
set pending {}
foreach inst [array names neighbours] {
  if {![info exists unit($inst)]} {
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set found {}
  set rest {}
  foreach inst $pending {
    set votes [dict create]
    foreach other $neighbours($inst) {
      if {[info exists unit($other)]} {
        dict incr votes $unit($other)
      }
    }
    if {[dict size $votes] == 0} {
      lappend rest $inst
    } else {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[llength $found] == 0} {
    break
  }
  array set unit $found
  set pending $rest
}
puts "picture: [llength $pending] cells left without a unit"

# one highlight group a unit
array set unit_group {lane0 0 lane1 1 lane2 2 controller 3 crossbar 4 registers 7}
foreach {inst unit_name} [array get unit] {
  gui::highlight_inst [$inst getName] $unit_group($unit_name)
}

# cells, macros and pin markers, without wires and grid
# signal nets stay visible, because a pin marker is drawn only with its net
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Labels" visible true

# die with room for the pin markers
set die [$block getDieArea]
set margin [expr {0.03 * [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]}]
set area [list \
  [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] \
  [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
set pixel [expr {([lindex $area 2] - [lindex $area 0]) / $image_width}]

# unit names, on the west macro of a lane or amid the cells of the others
foreach {inst unit_name} [array get unit] {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![[$inst getMaster] isBlock]} {
    lappend cell_x($unit_name) $x
    lappend cell_y($unit_name) $y
  } elseif {![info exists label_at($unit_name)] || $x < [lindex $label_at($unit_name) 0]} {
    set label_at($unit_name) [list $x $y]
  }
}

# each name is drawn in white over four black copies a pixel aside, so that
# it reads on the pale macros as well as on the cells
set label_size 9
foreach unit_name [lsort [array names cell_x]] {
  if {![info exists label_at($unit_name)]} {
    set middle [expr {[llength $cell_x($unit_name)] / 2}]
    set label_at($unit_name) [list \
      [lindex [lsort -real $cell_x($unit_name)] $middle] \
      [lindex [lsort -real $cell_y($unit_name)] $middle]]
  }
  lassign $label_at($unit_name) x y
  set text [regsub {^lane} $unit_name {lane }]
  foreach {dx dy} [list -$pixel 0 $pixel 0 0 -$pixel 0 $pixel] {
    gui::add_label [expr {$x + $dx}] [expr {$y + $dy}] $text center black $label_size
  }
  gui::add_label $x $y $text center white $label_size
}

# the GUI writes 32-bit PNG only, and the cell texture makes that near 200 kB,
# so the image is saved as PPM and packed below into an indexed PNG
set raw_image [file join $::env(FLOW_BUILD) [file rootname [file tail $::env(FLOW_PICTURE)]].ppm]
# the offscreen window has no view to fit, so the area is given
save_image -area $area -width $image_width $raw_image

# palette of six levels a channel
set file [open $raw_image rb]
set data [read $file]
close $file
file delete $raw_image
regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height
set pixels [string range $data [string length $header] end]

set palette ""
set palette_size 0
set rows ""
set offset 0
for {set y 0} {$y < $height} {incr y} {
  append rows \0
  for {set x 0} {$x < $width} {incr x} {
    set colour [string range $pixels $offset [expr {$offset + 2}]]
    incr offset 3
    if {![info exists colour_index($colour)]} {
      binary scan $colour cu3 channels
      set levels {}
      foreach channel $channels {
        lappend levels [expr {($channel + 25) / 51}]
      }
      if {![info exists level_index($levels)]} {
        set level_index($levels) [binary format c $palette_size]
        foreach level $levels {
          append palette [binary format c [expr {51 * $level}]]
        }
        incr palette_size
      }
      set colour_index($colour) $level_index($levels)
    }
    append rows $colour_index($colour)
  }
}

proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set file [open $::env(FLOW_PICTURE) wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [png_chunk PLTE $palette]
puts -nonewline $file [png_chunk IDAT [zlib compress $rows 9]]
puts -nonewline $file [png_chunk IEND ""]
close $file
