# ============================================================================
# stash_partition_budgets.sdc
# Partition port budgets on clk
# ============================================================================

# Budgets count from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Spine edge
# ----------------------------------------------------------------------------

set spine_inputs  [get_ports {rst bus_* cfg_way_mask* throttle* bist_valid bist_write bist_addr* bist_value bist_last}]
set spine_outputs [get_ports {queue_credit* bist_done bist_fail}]

set_input_delay  {*}$outside -max 333 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 333 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# ----------------------------------------------------------------------------
# Outer edge
# ----------------------------------------------------------------------------

set slice_inputs  [get_ports {slice_credit_*}]
set slice_outputs [get_ports {slice_valid* slice_last* slice_alloc* slice_tag* slice_way_mask* slice_addr* slice_data*}]

set_input_delay  {*}$outside -max 390 $slice_inputs
set_input_delay  {*}$outside -min 0   $slice_inputs
set_output_delay {*}$outside -max 390 $slice_outputs
set_output_delay {*}$outside -min 0   $slice_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 460 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 460 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
