# ============================================================================
# stash_bridge_shift.sdc
# Scan mode of the stash bridge
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode puts scan_clk on both clock roots with BIST off. scan_en stays
# free, so that shift and capture, including capture between the main and
# ring flops, are both timed on the scan clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set here [file dirname [file normalize [info script]]]
source [file join $here stash_bridge_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set test_inputs  [get_ports {link_valid link_addr* link_data* slice_credit_* slice_occupancy*
                              ring_in_valid ring_in_data* ring_out_ready scan_in* scan_en}]
set test_outputs [all_outputs]

set_input_delay  {*}$outside -max 2000 $test_inputs
set_input_delay  {*}$outside -min 0    $test_inputs
set_output_delay {*}$outside -max 2000 $test_outputs
set_output_delay {*}$outside -min 0    $test_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# No register launches them, so their delay counts from the clock's edge at
# the pin, as in functional mode
set async_inputs [get_ports {rst_n ring_rst_n mbist_start}]
set_input_delay  -clock scan_clk -max 0 $async_inputs
set_input_delay  -clock scan_clk -min 0 $async_inputs

# The resets and the BIST start enter two-flop synchronizers, on scan_clk in
# this mode. Their hold check is dropped and their arrival is bounded to one
# clk period, as in functional mode.
set_max_delay -ignore_clock_latency 666.7 -from $async_inputs
set_false_path -hold -from $async_inputs
