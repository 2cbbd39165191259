# ============================================================================
# vt_recover.tcl
# Higher threshold voltage on cells with setup to spare
# ============================================================================

# A data cell is moved to RVT, else LVT, where every path through it keeps
# the guard after the change. Cells are taken from the most slack down, one
# at a time on incremental timing, so that cells on one path share its
# slack. The masters of one cell differ only in threshold voltage and have
# one footprint, so no wire changes. Registers, latches, clock gates and
# every cell on a clock path keep their masters, because their delays set
# clock arrivals and the lockup latches' timing.

# Masters to try for a cell, highest threshold voltage first
proc vt_targets {master} {
  set targets {}
  if {[regexp {^(.*_75t_)(SL|L)$} $master -> stem flavour]} {
    set names [expr {$flavour eq "SL" ? [list ${stem}R ${stem}L] : [list ${stem}R]}]
    foreach name $names {
      if {[llength [get_lib_cells -quiet */$name]]} {
        lappend targets $name
      }
    }
  }
  return $targets
}

# Worst setup slack over the data pins of a cell, ps; a cell on no timed
# path reads as infinite
proc vt_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Data cells whose master has a higher threshold voltage: no filler, tap,
# register, latch or clock gate, no cell with a pin on a clock path, no pin that a
# clock reaches. With beside_clocks 0, no cell that drives a pin of a cell
# on a clock path either: at the top, the select inverter of the clock
# multiplexer moved its output slew and the port reference register's
# arrival by 0.1 ps (run t38). Returns {instance slack} pairs, most slack
# first.
proc vt_candidates {insts {beside_clocks 1}} {
  set candidates {}
  foreach inst $insts {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {![llength $cell] || ![llength [vt_targets [get_property $cell name]]]} {
      continue
    }
    if {[get_property $inst is_sequential] || [get_property $inst is_clock_gate] ||
        ![llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]} {
      continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock] || [llength [get_property $pin clocks]]} {
        set clocked 1
        break
      }
    }
    if {!$clocked && !$beside_clocks} {
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
          foreach other [get_pins -of_objects [get_cells -of_objects $load]] {
            if {[llength [get_property $other clocks]]} {
              set clocked 1
            }
          }
        }
      }
    }
    if {$clocked} {
      continue
    }
    lappend candidates [list $inst [vt_slack $inst]]
  }
  return [lsort -real -decreasing -index 1 $candidates]
}

# Swaps each candidate whose cell keeps the guard and passes the caller's
# check (a command that takes the instance and returns 1 to keep), and
# returns {instance from to} for each swap
proc vt_recover {candidates guard {check ""}} {
  set swaps {}
  foreach item $candidates {
    lassign $item inst slack
    if {$slack < $guard} {
      break
    }
    set master [get_property [get_lib_cells -of_objects $inst] name]
    foreach target [vt_targets $master] {
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      if {[vt_slack $inst] >= $guard && ($check eq "" || [{*}$check $inst])} {
        lappend swaps [list [get_full_name $inst] $master $target]
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }
  return $swaps
}

# Swaps taken back where the session's slew or load limits are broken
# anew; returns the swaps that stay
proc vt_limits {swaps slew_before cap_before} {
  if {[sta::max_slew_violation_count] <= $slew_before &&
      [sta::max_capacitance_violation_count] <= $cap_before} {
    return $swaps
  }
  set kept {}
  set undone 0
  foreach swap [lreverse $swaps] {
    lassign $swap name from to
    if {[sta::max_slew_violation_count] <= $slew_before &&
        [sta::max_capacitance_violation_count] <= $cap_before} {
      lappend kept $swap
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
    incr undone
  }
  puts "VT: $undone swaps taken back for slew and load limits"
  return [lreverse $kept]
}

# Cells on the paths that leave the given nets toward their drivers (in) or
# their loads (out), walked net by net up to registers and hierarchical pins
proc vt_cone {nets direction} {
  set cells [dict create]
  set seen [dict create]
  set front $nets
  set wanted [expr {$direction eq "in" ? "output" : "input"}]
  set next   [expr {$direction eq "in" ? "input" : "output"}]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $wanted} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[get_property $cell is_sequential] || [dict exists $cells $cell_name]} {
        continue
      }
      dict set cells $cell_name 1
      foreach cell_pin [get_pins -of_objects $cell -filter "direction == $next"] {
        set cell_net [get_nets -quiet -of_objects $cell_pin]
        if {[llength $cell_net]} {
          lappend front $cell_net
        }
      }
    }
  }
  return [dict keys $cells]
}

# A new master's pin load also moves the paths that pass its driver. Swaps
# on a net of any path within the setup or hold limit are taken back, so
# that those paths keep their slack exactly; returns the swaps that stay.
proc vt_protect {swaps setup_limit hold_limit} {
  set swapped [dict create]
  foreach swap $swaps {
    dict set swapped [lindex $swap 0] $swap
  }
  set undone 0
  foreach {side limit} [list max $setup_limit min $hold_limit] {
    set nets [dict create]
    foreach path_end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 100000 \
                        -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        foreach net [get_nets -quiet -of_objects $pin] {
          dict set nets [get_full_name $net] $net
        }
      }
    }
    foreach net [dict values $nets] {
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $swapped $name]} {
          lassign [dict get $swapped $name] name from to
          replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
          dict unset swapped $name
          incr undone
        }
      }
    }
  }
  puts "VT: $undone swaps taken back beside paths within $setup_limit ps of setup or $hold_limit ps of hold"
  return [dict values $swapped]
}

proc vt_summary {label swaps} {
  set kinds [dict create]
  foreach swap $swaps {
    lassign $swap name from to
    dict incr kinds "[regsub {^.*_75t_} $from {}]->[regsub {^.*_75t_} $to {}]"
  }
  puts "VT $label: [llength $swaps] cells [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }]"
}
