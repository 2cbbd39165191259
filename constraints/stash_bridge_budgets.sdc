# ============================================================================
# stash_bridge_budgets.sdc
# Top port budgets on clk and ring_clk
# ============================================================================

# Budgets count from the mean clock arrival at each clock's registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# clk: link
# ----------------------------------------------------------------------------

set link_inputs [get_ports {link_valid link_addr* link_data*}]

set_input_delay  {*}$main_clock -max 300 $link_inputs
set_input_delay  {*}$main_clock -min 0   $link_inputs
set_output_delay {*}$main_clock -max 300 [get_ports link_ready]
set_output_delay {*}$main_clock -min 0   [get_ports link_ready]

# ----------------------------------------------------------------------------
# clk: slice write, credit and occupancy
# ----------------------------------------------------------------------------

set slice_inputs  [get_ports {slice_credit_* slice_occupancy*}]
set slice_outputs [get_ports {slice_valid* slice_last* slice_alloc* slice_tag* slice_way_mask* slice_addr* slice_data*}]

set_input_delay  {*}$main_clock -max 330 $slice_inputs
set_input_delay  {*}$main_clock -min 0   $slice_inputs
set_output_delay {*}$main_clock -max 330 $slice_outputs
set_output_delay {*}$main_clock -min 0   $slice_outputs

# ----------------------------------------------------------------------------
# clk: test ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$main_clock -max 50  [get_ports scan_in*]
set_input_delay  {*}$main_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$main_clock -max 50  [get_ports scan_out*]
set_output_delay {*}$main_clock -min 0   [get_ports scan_out*]

set_output_delay {*}$main_clock -max 100 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$main_clock -min 0   [get_ports {mbist_done mbist_fail}]

# ----------------------------------------------------------------------------
# ring_clk: configuration ring
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

set_input_delay  {*}$ring_clock -max 2000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Each reaches a two-flop synchronizer in the domain given here, and is
# bounded in the crossings file. No register launches them, so their delay
# counts from the clock's edge at the pin and not from the registers' mean
# arrival, and the bound covers the wire from the pin alone.
set_input_delay  -clock clk      -max 0 [get_ports {rst_n mbist_start}]
set_input_delay  -clock clk      -min 0 [get_ports {rst_n mbist_start}]
set_input_delay  -clock ring_clk -max 0 [get_ports ring_rst_n]
set_input_delay  -clock ring_clk -min 0 [get_ports ring_rst_n]
