# ============================================================================
# flat_breakdown.tcl
# Delay terms of the worst boundary paths, flat
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design stash_bridge

read_spef $::env(FLAT_TOP_SPEF)
for {set copy 0} {$copy < 8} {incr copy} {
  read_spef -path u_partition_$copy $::env(FLAT_PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/stash_bridge_$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# The partition's budgets count from its own sign-off's reference register,
# late for inputs and early for outputs, in the copy that the path crosses
set references {}
for {set copy 0} {$copy < 8} {incr copy} {
  set pin [get_pins u_partition_$copy/$::env(FLAT_PARTITION_REFERENCE)]
  lappend references [list [get_property $pin arrival_max_rise] \
                           [get_property $pin arrival_min_rise]]
}
set period      666.7
set uncertainty 20.0

# ----------------------------------------------------------------------------
# Terms
# ----------------------------------------------------------------------------

# Kind of a top cell by the name that the flow gave it
proc cell_kind {name master} {
  if {[regexp {^(hold|ring_hold|flat_hold)[0-9_]} $name]} {
    return "hold cells"
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffer"
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return "repeaters"
  }
  return "logic"
}

proc point_pin_name {point} {
  return [get_full_name [$point pin]]
}

# One path's terms in ps, outside then inside, and its points
proc path_terms {path_end direction} {
  global references period uncertainty
  set points [$path_end points]
  set slack [expr {[$path_end slack] * 1e12}]

  # Boundary point and copy
  set boundary -1
  set index 0
  foreach point $points {
    if {[regexp {^u_partition_([0-7])/} [point_pin_name $point] -> copy]} {
      if {$direction eq "in" && $boundary < 0} {
        set boundary $index
        set boundary_copy $copy
      }
      if {$direction eq "out"} {
        set boundary $index
        set boundary_copy $copy
      }
    }
    incr index
  }
  if {$boundary < 0} {
    return ""
  }
  lassign [lindex $references $boundary_copy] reference_late reference_early
  set boundary_arrival [expr {[[lindex $points $boundary] arrival] * 1e12}]
  set end_arrival [expr {[[lindex $points end] arrival] * 1e12}]
  set start_pin [[lindex $points 0] pin]
  set start_kind "clock to output"
  if {[llength [get_ports -quiet [get_full_name $start_pin]]] == 1} {
    set start_kind "input delay"
    set launch_arrival [expr {$direction eq "in" ? $reference_late : $reference_early}]
  } else {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start_pin]]/CLK]
    if {[llength $clock_pin] != 1} {
      puts "ERROR no clock pin at the start of the path, [get_full_name $start_pin]"
      exit 1
    }
    set launch_arrival [get_property $clock_pin arrival_max_rise]
  }
  set clock_to_output [expr {[[lindex $points 0] arrival] * 1e12 - $launch_arrival}]

  # Each arc between two points, as a cell delay or a wire delay
  set terms [dict create]
  set lines {}
  set previous ""
  set index 0
  foreach point $points {
    set pin [$point pin]
    set name [point_pin_name $point]
    set arrival [expr {[$point arrival] * 1e12}]
    set inside [regexp {^u_partition_[0-7]/} $name]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      set is_port [expr {[llength [get_ports -quiet $name]] == 1}]
      set is_driver [expr {!$is_port && [get_property $pin direction] eq "output"}]
      if {$index == 1} {
        set kind [expr {$inside ? "inside" : "wire"}]
      } elseif {$inside && $direction eq "in" && $index > $boundary} {
        set kind "inside"
      } elseif {$inside && $direction eq "out" && $index <= $boundary} {
        set kind "inside"
      } elseif {$direction eq "in" && $index == $boundary} {
        set kind "wire"
      } elseif {$is_driver} {
        set instance [get_cells -of_objects $pin]
        set kind [cell_kind [get_full_name $instance] [get_property [get_lib_cells -of_objects $instance] name]]
      } else {
        set kind "wire"
      }
      if {![dict exists $terms $kind]} {
        dict set terms $kind 0.0
      }
      dict set terms $kind [expr {[dict get $terms $kind] + $delay}]
      lappend lines [format "  %8.1f %8.1f  %-16s %s" $delay $arrival $kind $name]
    } else {
      lappend lines [format "  %8s %8.1f  %-16s %s" "" $arrival "launch clock" $name]
    }
    set previous $arrival
    incr index
  }

  # The first point is the register's output, after its clock to output
  set kind [expr {[regexp {^u_partition_[0-7]/} [get_full_name $start_pin]] ? "inside" : $start_kind}]
  if {![dict exists $terms $kind]} {
    dict set terms $kind 0.0
  }
  dict set terms $kind [expr {[dict get $terms $kind] + $clock_to_output}]

  # Outside and inside as the budget check splits them
  if {$direction eq "in"} {
    set outside [expr {$boundary_arrival - $reference_late}]
    dict set terms "launch clock against reference" [expr {$launch_arrival - $reference_late}]
    set capture [expr {$period - $uncertainty - $slack - ($end_arrival - $reference_late)}]
    dict set terms "capture: setup, clock lead" $capture
  } else {
    set outside [expr {$reference_early + $period - $uncertainty - $boundary_arrival - $slack}]
    dict set terms "launch clock against reference" [expr {$launch_arrival - $reference_early}]
    set capture [expr {$outside - ($end_arrival - $boundary_arrival)}]
    dict set terms "capture: setup or output delay, clock lead" $capture
  }
  set inside_part [expr {$period - $uncertainty - $outside - $slack}]
  return [list $outside $inside_part $slack $boundary_copy $terms $lines [point_pin_name [lindex $points 0]] \
    [point_pin_name [lindex $points end]]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set groups {
  bus_data     in  {bus_data*}
  cfg_way_mask in  {cfg_way_mask*}
  spine_ctrl   in  {rst bus_valid bus_slice* bus_last bus_addr* throttle* bist_valid bist_write bist_addr* bist_value bist_last}
  spine_out    out {queue_credit* bist_done bist_fail}
  outer_out    out {slice_valid* slice_last* slice_alloc* slice_tag* slice_way_mask* slice_addr* slice_data*}
  outer_in     in  {slice_credit_valid* slice_credit_tag*}
}

set summary {}
foreach {group direction names} $groups {
  set pins {}
  foreach name $names {
    for {set copy 0} {$copy < 8} {incr copy} {
      lappend pins {*}[get_pins -quiet u_partition_$copy/$name]
    }
  }
  # The path that spends the most outside, as the budget check takes it
  set ends [find_timing_paths -path_delay max -through $pins -group_path_count 400 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "ERROR no path through $group"
    exit 1
  }
  set result ""
  foreach path_end $ends {
    set terms_of_path [path_terms $path_end $direction]
    if {$terms_of_path eq ""} {
      puts "ERROR no boundary point on a path of $group"
      exit 1
    }
    if {$result eq "" || [lindex $terms_of_path 0] > [lindex $result 0]} {
      set result $terms_of_path
    }
  }
  lassign $result outside inside slack copy terms lines start end
  puts ""
  puts [format "Group %s (%s, %s): outside %.1f ps, inside %.1f ps, slack %.1f ps, copy %d" \
    $group $mode $corner $outside $inside $slack $copy]
  puts "  from $start"
  puts "  to   $end"
  puts [format "  %8s %8s  %-16s %s" delay arrival kind pin]
  foreach line $lines {
    puts $line
  }
  puts "  Terms, ps"
  dict for {kind value} $terms {
    puts [format "  %-44s %8.1f" $kind $value]
  }
  lappend summary [list $group $direction $outside $inside $slack $terms]
}

# One table: the terms of each group's worst path in ps
puts ""
puts "Breakdown ($mode, $corner), ps"
puts [format "%-13s %4s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" group dir outside clock c2q indelay logic \
  repeater hold port wire capture inside]
foreach row $summary {
  lassign $row group direction outside inside slack terms
  set values {}
  foreach kind {"launch clock against reference" "clock to output" "input delay" "logic" "repeaters" "hold cells" "port buffer" "wire"} {
    lappend values [expr {[dict exists $terms $kind] ? [dict get $terms $kind] : 0.0}]
  }
  set capture 0.0
  dict for {kind value} $terms {
    if {[string match "capture*" $kind]} {
      set capture $value
    }
  }
  puts [format "%-13s %4s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group $direction $outside \
    {*}$values $capture $inside]
}
puts "BREAKDOWN DONE $mode $corner"
