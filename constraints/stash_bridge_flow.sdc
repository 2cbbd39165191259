# ============================================================================
# stash_bridge_flow.sdc
# Top constraints for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 666.7 [get_ports clk]
create_clock -name ring_clk -period 5000  [get_ports ring_clk]

set_clock_uncertainty -setup 20 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

set here [file dirname [file normalize [info script]]]
source [file join $here stash_bridge_common.sdc]
source [file join $here stash_bridge_budgets.sdc]
source [file join $here stash_bridge_crossings.sdc]

# ----------------------------------------------------------------------------
# Static test inputs
# ----------------------------------------------------------------------------

# No case analysis here, so that the flow also repairs shift and BIST paths.
# The test inputs are static while the clocks run, so they are bounded
# rather than timed against one clk period, and their hold check is dropped.
set static_inputs [get_ports {test_mode scan_en mbist_mode}]
set_input_delay  {*}$main_clock -max 0 $static_inputs
set_input_delay  {*}$main_clock -min 0 $static_inputs
set_max_delay -ignore_clock_latency 3000 -from $static_inputs
set_false_path -hold -from $static_inputs

# ----------------------------------------------------------------------------
# Partition spine-edge inputs
# ----------------------------------------------------------------------------

# The partition's views time these pins against what the partition needs
# inside, which leaves the top more of the period than the partition's
# budget of 333 ps. The layout bounds the launching register's clock to
# output and the wire to the pin to the budget less 5 ps of clock alignment
# and 18 ps for the difference between the flow's extraction and sign-off's.
set spine_inputs [get_pins -quiet {u_partition_*/rst u_partition_*/bus_* u_partition_*/cfg_way_mask*
                                  u_partition_*/throttle* u_partition_*/bist_valid u_partition_*/bist_write
                                  u_partition_*/bist_addr* u_partition_*/bist_value u_partition_*/bist_last}]
set_max_delay -ignore_clock_latency 310 -to $spine_inputs
