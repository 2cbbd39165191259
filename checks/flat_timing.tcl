# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every partition copy
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design -hier stash_bridge

set partitions {}
for {set p 0} {$p < 8} {incr p} {
  set partition [get_cells -quiet u_partition_$p]
  if {[llength $partition] != 1} {
    puts "ERROR no partition instance u_partition_$p"
    exit 1
  }
  lappend partitions $partition
}

# Parasitics
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A routed top has its clock tree, so the budgets count from the mean clock
# arrival as they do at sign-off. Without it the clocks stay ideal, because
# the unbuffered top clock nets would swamp every path.
set propagated [expr {$top_spef ne ""}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC_DIR)/stash_bridge_$mode.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The top's files leave out the register files' derate, which only the
# partition's own constraints carry
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

# Port groups and their budgets in ps, from the partition's constraints
if {$mode eq "shift"} {
  set period 10000.0
  set groups {
    shift_in  in  3000 {rst bus_valid bus_slice* bus_last bus_addr* bus_data* cfg_way_mask* throttle*
                        bist_valid bist_write bist_addr* bist_value bist_last slice_credit_valid*
                        slice_credit_tag* scan_in*}
    shift_out out 3000 {queue_credit* bist_done bist_fail slice_valid* slice_last* slice_alloc*
                        slice_tag* slice_way_mask* slice_addr* slice_data* scan_out*}
  }
} else {
  set period 666.7
  set groups {
    spine_in  in  333 {rst bus_valid bus_slice* bus_last bus_addr* bus_data* cfg_way_mask* throttle*
                       bist_valid bist_write bist_addr* bist_value bist_last}
    spine_out out 333 {queue_credit* bist_done bist_fail}
    outer_out out 390 {slice_valid* slice_last* slice_alloc* slice_tag* slice_way_mask* slice_addr* slice_data*}
    outer_in  in  390 {slice_credit_valid* slice_credit_tag*}
    scan_in   in  460 {scan_in*}
    scan_out  out 460 {scan_out*}
  }
}

# Boundary pins of every copy of a group
proc boundary_pins {names} {
  set pins {}
  foreach name $names {
    for {set p 0} {$p < 8} {incr p} {
      lappend pins {*}[get_pins -quiet u_partition_$p/$name]
    }
  }
  return $pins
}

# Copy and arrival where the path enters or leaves the partition: the first
# cell pin inside it for an input, the last one for an output
proc boundary_arrival {path_end direction} {
  set inside {}
  foreach point [$path_end points] {
    if {[regexp {^u_partition_([0-7])/} [get_full_name [$point pin]] -> copy]} {
      lappend inside [list $copy [$point arrival]]
    }
  }
  if {![llength $inside]} {
    return ""
  }
  return [expr {$direction eq "in" ? [lindex $inside 0] : [lindex $inside end]}]
}

# The partition's budgets count from the register that its own sign-off took
# as the mean clock arrival at this corner. In each copy that register's late
# arrival is the reference of an input budget and its early arrival that of
# an output budget, as the partition's constraints apply them.
set references {}
for {set p 0} {$p < 8} {incr p} {
  set pin [get_pins -quiet u_partition_$p/$::env(FLAT_PARTITION_REFERENCE)]
  if {[llength $pin] != 1} {
    puts "ERROR no reference register u_partition_$p/$::env(FLAT_PARTITION_REFERENCE)"
    exit 1
  }
  lappend references [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Setup: the part of the period that each of the worst paths of a group
# spends outside the partition, in the partition's own reference, against the
# group's budget. The inside part is the rest of the period less the setup
# uncertainty of the mode files (20 ps) and the path's slack.
set uncertainty 20.0

# Worst outside part, inside part and slack of the worst paths through pins,
# with the number of paths and of those without a boundary point
proc split_paths {pins direction count} {
  global period uncertainty references
  set ends [find_timing_paths -path_delay max -through $pins -group_path_count $count -endpoint_path_count 1]
  set outside_worst ""
  set inside_worst ""
  set slack_worst ""
  set unparsed 0
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    set boundary [boundary_arrival $path_end $direction]
    if {$boundary eq ""} {
      incr unparsed
      continue
    }
    lassign $boundary copy arrival
    lassign [lindex $references $copy] reference_late reference_early
    set arrival [expr {$arrival * 1e12}]
    if {$direction eq "in"} {
      set outside [expr {$arrival - $reference_late}]
      set inside  [expr {$period - $uncertainty - $outside - $slack}]
    } else {
      set outside [expr {$reference_early + $period - $uncertainty - $arrival - $slack}]
      set inside  [expr {$period - $uncertainty - $outside - $slack}]
    }
    if {$outside_worst eq "" || $outside > $outside_worst} {
      set outside_worst $outside
    }
    if {$inside_worst eq "" || $inside > $inside_worst} {
      set inside_worst $inside
    }
    if {$slack_worst eq "" || $slack < $slack_worst} {
      set slack_worst $slack
    }
  }
  return [list $outside_worst $inside_worst $slack_worst [llength $ends] $unparsed]
}

set failures 0
set boundary_worst ""
set table {}
set name_table {}
foreach {group direction budget names} $groups {
  set pins [boundary_pins $names]
  if {![llength $pins]} {
    puts "ERROR no boundary pins for $group"
    incr failures
    continue
  }
  lassign [split_paths $pins $direction 400] outside_worst inside_worst slack_worst paths unparsed
  if {!$paths || $unparsed > 0} {
    puts "ERROR $group: $paths paths, $unparsed without a boundary point"
    incr failures
    continue
  }
  set met [expr {$outside_worst <= $budget}]
  if {!$met} {
    incr failures
  }
  if {$boundary_worst eq "" || $slack_worst < $boundary_worst} {
    set boundary_worst $slack_worst
  }
  lappend table [format "%-10s %-4s %6d %9.1f %9.1f %9.1f %5d  %s" $group $direction $budget $outside_worst \
    $inside_worst $slack_worst $paths [expr {$met ? "within" : "OVER"}]]

  # The same split for each port of the group, to place the budget
  foreach name $names {
    set name_pins [boundary_pins [list $name]]
    if {![llength $name_pins]} {
      continue
    }
    lassign [split_paths $name_pins $direction 100] outside inside slack paths unparsed
    if {!$paths} {
      lappend name_table [format "%-10s %-22s %s" $group $name "no timed path"]
      continue
    }
    lappend name_table [format "%-10s %-22s %9.1f %9.1f %9.1f %5d" $group $name $outside $inside $slack $paths]
  }
}

puts ""
puts "Boundary setup ($mode, $corner): worst parts of the period outside and inside the partition, ps,"
puts "from its reference register $::env(FLAT_PARTITION_REFERENCE)"
puts [format "%-10s %-4s %6s %9s %9s %9s %5s  %s" group dir budget outside inside slack paths verdict]
foreach line $table {
  puts $line
}
puts ""
puts "By port ($mode, $corner), ps"
puts [format "%-10s %-22s %9s %9s %9s %5s" group port outside inside slack paths]
foreach line $name_table {
  puts $line
}

# Hold across the boundary, every group at once
set all_pins {}
foreach {group direction budget names} $groups {
  lappend all_pins {*}[boundary_pins $names]
}
puts ""
puts "Worst setup path across the boundary"
report_checks -path_delay max -through $all_pins -format full_clock_expanded -digits 1
puts "Worst hold path across the boundary"
report_checks -path_delay min -through $all_pins -format full_clock_expanded -digits 1
set hold_ends [find_timing_paths -path_delay min -through $all_pins -group_path_count 1]
if {![llength $hold_ends]} {
  puts "ERROR no hold path across the boundary"
  incr failures
  set boundary_hold 0.0
} else {
  set boundary_hold [expr {[[lindex $hold_ends 0] slack] * 1e12}]
}

# Hold at the partitions' own endpoints and at the top's, among the paths
# within 20 ps of failing
proc hold_by_level {} {
  set worst [dict create partition "" top ""]
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 20]
  foreach path_end $ends {
    set level [expr {[string match "u_partition_*/*" [get_full_name [$path_end pin]]] ? "partition" : "top"}]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict get $worst $level] eq "" || $slack < [dict get $worst $level]} {
      dict set worst $level $slack
    }
  }
  return $worst
}
set hold_levels [hold_by_level]
foreach level {partition top} {
  set slack [dict get $hold_levels $level]
  puts [format "Worst hold at the %s endpoints: %s" $level \
    [expr {$slack eq "" ? "over 20 ps" : [format "%.1f ps" $slack]}]]
}

# ----------------------------------------------------------------------------
# One clock arrival
# ----------------------------------------------------------------------------

# Each partition copy and each group of top registers against the mean of all
# clk registers of both levels, nominal (the derates would scale them all),
# within 5 ps. Runs last, since it drops the derates.
source [file join [file dirname [info script]] .. flow scripts clock_groups.tcl]

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pin arrivals of the edge-triggered registers of a clock, register
# files left out, each with its cell's name
proc register_arrivals {clock} {
  global failures
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[string match "fakeregfile*" [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "ERROR no clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend arrivals [get_full_name $cell] $arrival
  }
  return $arrivals
}

set arrival_limit  5.0
set arrival_groups {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5
                    u_partition_6 u_partition_7 south row_0 row_1 row_2 row_3 relay config}
if {$propagated && $mode ne "shift"} {
  unset_timing_derate

  # Registers by partition copy or by group of top registers
  set sums [dict create]
  foreach {name arrival} [register_arrivals clk] {
    set group [expr {[regexp {^(u_partition_[0-7])/} $name -> copy] ? $copy : [clock_group $name]}]
    dict lappend sums $group $arrival
    dict lappend sums all $arrival
  }
  set ring [dict values [register_arrivals ring_clk]]

  if {![dict exists $sums all]} {
    puts "ERROR no registers on clk"
    incr failures
  } else {
    set all_mean [mean_of [dict get $sums all]]
    puts ""
    puts [format "Clock arrivals (%s, %s, nominal) against the mean of all %d clk registers, ps" \
      $mode $corner [llength [dict get $sums all]]]
    puts [format "%-14s %9s %8s %8s  %s" group registers mean offset verdict]
    foreach group $arrival_groups {
      if {![dict exists $sums $group]} {
        puts "ERROR no clk registers in $group"
        incr failures
        continue
      }
      set values [dict get $sums $group]
      set offset [expr {[mean_of $values] - $all_mean}]
      set met [expr {abs($offset) <= $arrival_limit}]
      if {!$met} {
        incr failures
      }
      puts [format "%-14s %9d %8.1f %+8.1f  %s" $group [llength $values] [mean_of $values] $offset \
        [expr {$met ? "within" : "APART"}]]
    }
    if {![llength $ring]} {
      puts "ERROR no registers on ring_clk"
      incr failures
    } else {
      puts [format "%-14s %9d %8.1f %+8.1f  %s" ring [llength $ring] [mean_of $ring] \
        [expr {[mean_of $ring] - $all_mean}] "not judged"]
    }
    puts [format "Top clock insertion (clk, %s, %s): %.1f ps" $mode $corner $all_mean]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Slack counted in steps of 0.01 ps: a latch that borrows closes its path at
# exactly zero, which the timer may return as a few attoseconds below it
if {round($setup_wns * 1e14) < 0 || round($hold_wns * 1e14) < 0} {
  incr failures
}
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts ""
puts [format "FLAT %s %s %s: setup wns %s tns %s, hold wns %s, boundary setup %.1f hold %.1f ps, clocks %s, top parasitics %s" \
  $verdict $mode $corner [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] $boundary_worst $boundary_hold \
  [expr {$propagated ? "propagated" : "ideal"}] [expr {$top_spef ne "" ? "extracted" : "none"}]]
if {$failures > 0} {
  exit 1
}
