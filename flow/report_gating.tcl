source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]

# clock source of a register
# the clock pin is followed back through buffers and inverters of the tree
# until a clock gate's output or a port is reached
proc clock_source {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return open
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return "other $master"
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return "other $master"
    }
  }
  return deep
}

# unit of an instance
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[([0-9])\]\.(u_front_end|u_fifo)\.} $name -> lane unit]} {
    return "lane $lane [string range $unit 2 end]"
  }
  if {[regexp {^u_crossbar\.g_queue} $name]} {
    return "head queues"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return [string range $unit 2 end]
  }
  return top
}

# registers
set total 0
set gated 0
array set unit_total {}
array set unit_gated {}
array set bank_bits {}
array set bank_enabled {}
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set source [clock_source $clock_pin]
  set unit [unit_of $name]
  incr total
  if {![info exists unit_total($unit)]} {
    set unit_total($unit) 0
    set unit_gated($unit) 0
  }
  incr unit_total($unit)
  if {$source eq "gated"} {
    incr gated
    incr unit_gated($unit)
    continue
  }
  if {$source ne "port"} {
    lappend problems "$name: clock from $source"
    continue
  }

  # ungated banks, by register name without its bit index
  set plain [string map {\\ {}} $name]
  set enabled [regexp {\$_[A-Z]*DFF[A-Z]*E_} $plain]
  regsub {\$_.*$} $plain {} plain
  regsub {\[[0-9]+\]$} $plain {} bank
  if {![info exists bank_bits($bank)]} {
    set bank_bits($bank) 0
    set bank_enabled($bank) 0
  }
  incr bank_bits($bank)
  incr bank_enabled($bank) $enabled
}

set stream [open $::env(REPORT_OUT) w]
puts $stream "layout: $::env(REPORT_DEF)"
puts $stream [format "registers %d, behind a clock gate %d (%.1f%%)" $total $gated [expr {100.0 * $gated / $total}]]
puts $stream ""
puts $stream [format "%-22s %9s %9s %7s" unit registers gated share]
foreach unit [lsort [array names unit_total]] {
  puts $stream [format "%-22s %9d %9d %6.1f%%" $unit $unit_total($unit) $unit_gated($unit) \
    [expr {100.0 * $unit_gated($unit) / $unit_total($unit)}]]
}
puts $stream ""
puts $stream "ungated banks of 32 bits or more (bits, of which with an enable)"
foreach bank [lsort [array names bank_bits]] {
  if {$bank_bits($bank) >= 32} {
    puts $stream [format "  %-50s %4d %4d" $bank $bank_bits($bank) $bank_enabled($bank)]
  }
}
close $stream

if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "gating: $problem"
  }
  error "[llength $problems] registers have a clock that is neither gated nor from a port"
}
