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
puts "Port slack: $count ports ($reading, $mode, $::env(PORT_CORNER))"
