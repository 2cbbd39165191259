# ============================================================================
# top_port_slack.tcl
# Worst slack through each top port, flat or on views
# ============================================================================

set mode    $::env(PORT_MODE)
set reading $::env(PORT_READING)

foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

# Flat: the partition's netlist and extraction in every copy. Views: the
# partition stays a cell of its timing view, as the top's sign-off reads it.
read_verilog $::env(PORT_TOP_NETLIST)
if {$reading eq "flat"} {
  read_verilog $::env(PORT_PARTITION_NETLIST)
}
link_design stash_bridge

read_spef $::env(PORT_TOP_SPEF)
if {$reading eq "flat"} {
  for {set copy 0} {$copy < 8} {incr copy} {
    read_spef -path u_partition_$copy $::env(PORT_PARTITION_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC_DIR)/stash_bridge_$mode.sdc
set_propagated_clock [all_clocks]

# The register files' derate, which only the partition's constraints carry
if {$reading eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Slack in ps, or "none" where no timed path passes the port
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || abs($slack) > 1e6} {
    return none
  }
  return [format "%.1f" $slack]
}

set out [open $::env(PORT_OUT).part w]
puts $out "# port setup_ps hold_ps ($reading, $mode, $::env(PORT_CORNER))"
set count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $out [format "%s %s %s" [get_full_name $port] [port_slack $port max] [port_slack $port min]]
  incr count
}
close $out
file rename -force $::env(PORT_OUT).part $::env(PORT_OUT)

# ----------------------------------------------------------------------------
# Outside part of the inputs that enter a partition
# ----------------------------------------------------------------------------

# Flat, func and SS only, where the partition's input budgets are judged: the
# late arrival where each input's worst path enters a partition copy, less
# the mean late clock arrival of that copy's registers, in ps. The partition's
# sign-off takes the register nearest that mean as its reference, so the
# figure stands for the flat check's within its registers' spread about the
# mean. The last layout stage makes port buffers faster from this table.
if {$reading eq "flat" && $mode eq "func" && $::env(PORT_CORNER) eq "SS"} {
  set sums [lrepeat 8 0.0]
  set counts [lrepeat 8 0]
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    if {![regexp {^u_partition_([0-7])/} [get_full_name $pin] -> copy]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match "fakeregfile*" [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "ERROR no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lset sums $copy [expr {[lindex $sums $copy] + $arrival}]
    lset counts $copy [expr {[lindex $counts $copy] + 1}]
  }
  set means {}
  for {set copy 0} {$copy < 8} {incr copy} {
    if {[lindex $counts $copy] == 0} {
      puts "ERROR no clk registers in u_partition_$copy"
      exit 1
    }
    lappend means [expr {[lindex $sums $copy] / [lindex $counts $copy]}]
    puts [format "Port outside: u_partition_%d mean clock arrival %.1f ps over %d registers" \
      $copy [lindex $means end] [lindex $counts $copy]]
  }
  set file [file join [file dirname $::env(PORT_OUT)] outside_func_SS.txt]
  set out [open $file.part w]
  puts $out "# port copy outside_ps (flat, func, SS; from the copy's mean register clock arrival)"
  set entering 0
  foreach port [all_inputs -no_clocks] {
    set path_end [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$path_end eq ""} {
      continue
    }
    foreach point [$path_end points] {
      if {[regexp {^u_partition_([0-7])/} [get_full_name [$point pin]] -> copy]} {
        puts $out [format "%s %d %.1f" [get_full_name $port] $copy \
          [expr {[$point arrival] * 1e12 - [lindex $means $copy]}]]
        incr entering
        break
      }
    }
  }
  close $out
  file rename -force $file.part $file
  puts "Port outside: $entering inputs enter a partition"
}
puts "Port slack: $count ports ($reading, $mode, $::env(PORT_CORNER))"
