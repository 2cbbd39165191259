# ============================================================================
# top_vt.tcl
# Threshold voltage recovery of the routed top, timed flat
# ============================================================================

source [file join [file dirname [info script]] vt_recover.tcl]

foreach lib $::env(VT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VT_TOP_NETLIST)
read_verilog $::env(VT_PARTITION_NETLIST)
link_design stash_bridge

read_spef $::env(VT_TOP_SPEF)
for {set copy 0} {$copy < 8} {incr copy} {
  read_spef -path u_partition_$copy $::env(VT_PARTITION_SPEF)
}

# One session a mode: the functional one chooses the swaps, and the BIST
# one, whose paths the functional mode leaves untimed, takes back those that
# it refuses. Scan shift runs at a fifteenth of the functional rate.
set mode $::env(VT_MODE)
set ::clock_tree_built 1
read_sdc $::env(VT_SDC_DIR)/stash_bridge_$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

set guard  $::env(VT_SETUP_GUARD)
set margin $::env(VT_BUDGET_MARGIN)
puts [format "VT before: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# The part of the period outside the partition, against its budget, for the
# budgets of Constraints, section 5. It counts from the copy's mean register
# clock arrival, late for an input and early for an output, as the last
# layout stage counts it.
set period      666.7
set uncertainty 20.0
set budgets {
  in  333 {rst bus_valid bus_slice* bus_last bus_addr* bus_data* cfg_way_mask* throttle*
           bist_valid bist_write bist_addr* bist_value bist_last}
  out 333 {queue_credit* bist_done bist_fail}
  out 390 {slice_valid* slice_last* slice_alloc* slice_tag* slice_way_mask* slice_addr* slice_data*}
  in  390 {slice_credit_valid* slice_credit_tag*}
  in  460 {scan_in*}
  out 460 {scan_out*}
}

set late  [lrepeat 8 {}]
set early [lrepeat 8 {}]
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
  if {![regexp {^u_partition_([0-7])/} [get_full_name $pin] -> copy]} {
    continue
  }
  if {[string match "fakeregfile*" [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
    continue
  }
  lset late $copy [concat [lindex $late $copy] [get_property $pin arrival_max_rise]]
  lset early $copy [concat [lindex $early $copy] [get_property $pin arrival_min_rise]]
}
set late_mean {}
set early_mean {}
for {set copy 0} {$copy < 8} {incr copy} {
  if {![llength [lindex $late $copy]]} {
    error "top_vt: no clk registers in u_partition_$copy"
  }
  lappend late_mean  [expr {[tcl::mathop::+ {*}[lindex $late $copy]] / [llength [lindex $late $copy]]}]
  lappend early_mean [expr {[tcl::mathop::+ {*}[lindex $early $copy]] / [llength [lindex $early $copy]]}]
}

# Leaf pins where a boundary net enters (its loads inside) or leaves (its
# driver inside) a copy
proc boundary_leaves {copy pin direction} {
  set leaves {}
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
    if {[get_property $leaf is_hierarchical] || ![string match "u_partition_$copy/*" [get_full_name $leaf]]} {
      continue
    }
    set leaf_direction [get_property $leaf direction]
    if {($direction eq "in" && $leaf_direction eq "input") || ($direction eq "out" && $leaf_direction eq "output")} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

# Latest arrival and earliest required time of a pin, ps
proc pin_times {pin} {
  set arrival -1e30
  set required 1e30
  foreach edge {rise fall} {
    set late  [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      set arrival [expr {max($arrival, $late)}]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set required [expr {min($required, $late + $slack)}]
      }
    }
  }
  return [list $arrival $required]
}

# Outside part of one boundary point, ps
proc outside {point} {
  lassign $point copy direction leaves
  set worst -1e30
  foreach pin $leaves {
    lassign [pin_times $pin] arrival required
    if {$direction eq "in" && $arrival > -1e6} {
      set worst [expr {max($worst, $arrival - [lindex $::late_mean $copy])}]
    } elseif {$direction eq "out" && $required < 1e6} {
      set worst [expr {max($worst, [lindex $::early_mean $copy] + $::period - $::uncertainty - $required)}]
    }
  }
  return $worst
}

# Every boundary point that a top cell could push past its budget: one
# whose budget is closer than its flat slack beyond the guard. The top
# cells on its paths are mapped to it.
set points {}
set cell_points [dict create]
set watched 0
foreach {direction budget names} $budgets {
  foreach name $names {
    for {set copy 0} {$copy < 8} {incr copy} {
      foreach pin [get_pins -quiet u_partition_$copy/$name] {
        set leaves [boundary_leaves $copy $pin $direction]
        if {![llength $leaves]} {
          continue
        }
        set point [list $copy $direction $leaves $budget]
        set part [outside $point]
        if {$part < -1e6} {
          continue
        }
        set slack [vt_slack [get_cells -of_objects [lindex $leaves 0]]]
        if {$budget - $part - $margin >= $slack - $guard} {
          continue
        }
        lappend points $point
        set index [expr {[llength $points] - 1}]
        incr watched
        foreach cell_name [vt_cone [get_nets -quiet -of_objects $pin] $direction] {
          if {![string match "u_partition_*" $cell_name]} {
            dict lappend cell_points $cell_name $index
          }
        }
      }
    }
  }
}
puts "VT: $watched boundary points watched, [dict size $cell_points] top cells on their paths"

# Worst outside part of the watched points of each budget
proc budget_summary {label} {
  set worst [dict create]
  foreach point $::points {
    set key "[lindex $point 1] [lindex $point 3]"
    set part [outside $point]
    if {![dict exists $worst $key] || $part > [dict get $worst $key]} {
      dict set worst $key $part
    }
  }
  dict for {key part} $worst {
    puts [format "VT %s: budget %s, worst outside %.1f ps" $label $key $part]
  }
}

proc budgets_kept {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::cell_points $name]} {
    return 1
  }
  foreach index [dict get $::cell_points $name] {
    set point [lindex $::points $index]
    if {[outside $point] > [lindex $point 3] - $::margin} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------

set top_cells {}
foreach inst [get_cells *] {
  if {![get_property $inst is_hierarchical] && ![string match "u_partition_*" [get_full_name $inst]]} {
    lappend top_cells $inst
  }
}
budget_summary before
set slew_before [sta::max_slew_violation_count]
set cap_before  [sta::max_capacitance_violation_count]
if {[info exists ::env(VT_SWAPS_IN)]} {
  set swaps {}
  set stream [open $::env(VT_SWAPS_IN)]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 3} {
      error "top_vt: unparsed line in $::env(VT_SWAPS_IN): $line"
    }
    lassign $line name from to
    replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
    lappend swaps $line
  }
  close $stream
  set kept {}
  set undone 0
  foreach swap $swaps {
    lassign $swap name from to
    set inst [get_cells $name]
    if {[vt_slack $inst] < $guard || ![budgets_kept $inst]} {
      replace_cell $inst [lindex [get_lib_cells */$from] 0]
      incr undone
    } else {
      lappend kept $swap
    }
  }
  puts "VT: $undone of [llength $swaps] swaps taken back in $mode mode"
  set swaps $kept
} else {
  set candidates [vt_candidates $top_cells 0]
  puts "VT: [llength $candidates] candidates of [llength $top_cells] top cells"
  set swaps [vt_recover $candidates $guard budgets_kept]
}
set swaps [vt_limits $swaps $slew_before $cap_before]
set swaps [vt_protect $swaps $guard $::env(VT_HOLD_GUARD)]
vt_summary top $swaps
budget_summary after
puts [format "VT after: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set out [open $::env(VT_OUT).part w]
puts $out "# instance from to (flat, $mode mode at SS, setup guard $guard ps, budget margin $margin ps)"
foreach swap $swaps {
  puts $out [join $swap " "]
}
close $out
file rename -force $::env(VT_OUT).part $::env(VT_OUT)
