# the kit has one set of extraction rules, so every scene reads one file
proc read_parasitics {spef_file} {
  foreach mode $::modes {
    foreach corner $::corners {
      read_spef -corner ${mode}_$corner $spef_file
    }
  }
}

# added delay of a detour through a spare against its distance, the most
# of the reach trial's registers at each distance
proc read_detour {file_name} {
  set stream [open $file_name]
  set detour {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+(\.\d+)?) (.*)$} $line -> distance fraction delays]} {
      lappend detour [list $distance [tcl::mathfunc::max {*}$delays]]
    }
  }
  close $stream
  if {[llength $detour] < 2} {
    error "the reach trial gave no table"
  }
  return $detour
}

# the farthest a cluster may be from a register with this slack, up to the cap
proc reach_for {slack cap} {
  set budget [expr {$slack - $::eco_setup_margin}]
  set reach 0.0
  foreach low [lrange $::detour 0 end-1] high [lrange $::detour 1 end] {
    lassign $low near near_delay
    lassign $high far far_delay
    if {$budget >= $far_delay} {
      set reach $far
    } elseif {$budget > $near_delay} {
      set reach [expr {$near + ($far - $near) * ($budget - $near_delay) / ($far_delay - $near_delay)}]
    }
  }
  return [expr {min($reach, $cap)}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]
}

# region and unit of a register
# the control set is the control registers, the alignment controller, the
# register slice and each lane's lock and slip registers, and every other
# register is datapath
set lock_registers {avail bad_count bad_limit good_limit good_run header_count window_limit locked
  raw_pass raw_bad block_bad_header bad_header_event lock_loss_event}
proc register_unit {name} {
  if {[regexp {^(u_control_registers|u_controller|u_register_slice)\.} $name -> unit]} {
    return [list control $unit]
  }
  if {[regexp {^g_lane\\\[(\d)\\\]\.u_front_end\.([a-z_]+)} $name -> lane register] && $register in $::lock_registers} {
    return [list control lane${lane}_lock]
  }
  return {datapath datapath}
}

# the least setup slack at SS into or out of a register, in the mode set
proc least_setup_slack {name} {
  set slack 1e6
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}
