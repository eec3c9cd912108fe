set db [ord::get_db]

# clock port of a pin
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# registers in a data cone
proc fanin_registers {inst} {
  set found {}
  set frontier [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set driver [$candidate getInst]
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$driver getMaster] getName]]} {
          lappend found $driver
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# serpentine order
# within a band the flops of one gated clock follow each other, so that a
# chain crosses between branches of the clock tree as seldom as it can
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y group
    set column [expr {int($x / $band)}]
    lappend keyed [list $column $group [expr {$column % 2 == 0 ? -$y : $y}] $item]
  }
  set ordered {}
  foreach key [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $key 3]
  }
  return $ordered
}

proc located {insts} {
  set entries {}
  foreach inst $insts {
    lappend entries [list $inst {*}[$inst getLocation] [[[$inst findITerm CLK] getNet] getName]]
  }
  return $entries
}

# dead net removal
proc prune_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set busy 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set busy 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$busy} {
      odb::dbInst_destroy $inst
      foreach input [lsort -unique $inputs] {
        prune_net $input
      }
    }
  }
}

# scan flops by clock domain
set band [expr {round($scan_band * $dbu)}]
set domain($core_clock) {}
set domain($apb_clock) {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists domain($root)]} {
    error "scan flop [$inst getName] has no clock from $core_clock or $apb_clock"
  }
  lappend domain($root) $inst
  lappend scan_flops $inst
  set flop_domain([$inst getName]) $root
}

# synchronizer first stages
# any flop that samples another clock counts as one
set first_stage {}
foreach inst $scan_flops {
  foreach source [fanin_registers $inst] {
    set source_root [clock_root [$source findITerm CLK]]
    if {$source_root ne {} && $source_root ne $flop_domain([$inst getName])} {
      lappend first_stage [$inst getName]
      break
    }
  }
}

# chains by clock domain
set core_chains [expr {$scan_chain_count - 1}]
set ordered [serpentine [located $domain($core_clock)] $band]
set per_chain [expr {int(ceil([llength $ordered] / double($core_chains)))}]
set piece 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_apb_chain} {
    set members [serpentine [located $domain($apb_clock)] $band]
  } else {
    set members [lrange $ordered [expr {$piece * $per_chain}] \
      [expr {($piece + 1) * $per_chain - 1}]]
    incr piece
  }
  if {[llength $members] < 2} {
    error "scan chain $chain has [llength $members] flops"
  }
  # no first stage at the end
  set closing {}
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {[lsearch -exact $first_stage [[lindex $members $index] getName]] < 0} {
      set closing $index
      break
    }
  }
  if {$closing eq {}} {
    error "scan chain $chain holds only flops that sample another clock"
  }
  set members [concat [lreplace $members $closing $closing] [lindex $members $closing]]
  set chains($chain) $members
}

# stitch
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set gate_master [$db findMaster $scan_out_gate]
set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members $chains($chain)
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan mode gate on scan_out
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  set net_name [$old_net getName]
  $out_port disconnect
  $old_net rename ${net_name}_tied
  set out_net [odb::dbNet_create $block $net_name]
  $out_port connect $out_net
  prune_net $old_net
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $scan_mode_net
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $out_net

  puts $report "chain $chain clock $flop_domain([[lindex $members 0] getName]) length [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
}
close $report

# scan enable tree
# the buffers and their nets are kept from later repair, which would else
# take the tree apart because func mode holds scan_en constant
set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
}
set tree {}
set level 0
while {[llength $loads] > 1} {
  if {$level == 0} {
    set fanout $scan_tree_fanout
    set buffer_master [$db findMaster $scan_buffer]
  } else {
    set fanout $scan_tree_upper_fanout
    set buffer_master [$db findMaster $scan_upper_buffer]
  }
  set ordered [serpentine $loads $band]
  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set name scan_en_tree_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend tree $buffer $net
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set loads $next
  incr level
}
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect
puts "scan enable tree: $level levels, [llength $loads] buffers at the root"
