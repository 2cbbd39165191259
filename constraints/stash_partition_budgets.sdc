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

# Each input budget is what the routed top takes outside the partition, to
# the farthest pair, and leaves the rest of the period inside it
set control_inputs [get_ports {rst bus_valid bus_slice* bus_last bus_addr* throttle*}]
set bist_inputs    [get_ports {bist_valid bist_write bist_addr* bist_value bist_last}]
set spine_outputs  [get_ports {queue_credit* bist_done bist_fail}]

set_input_delay  {*}$outside -max 345 $control_inputs
set_input_delay  {*}$outside -max 430 [get_ports bus_data*]
set_input_delay  {*}$outside -max 400 [get_ports cfg_way_mask*]
set_input_delay  {*}$outside -max 333 $bist_inputs
set_input_delay  {*}$outside -min 0   [get_ports {rst bus_* cfg_way_mask* throttle* bist_valid bist_write bist_addr* bist_value bist_last}]
set_output_delay {*}$outside -max 333 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# ----------------------------------------------------------------------------
# Outer edge
# ----------------------------------------------------------------------------

set slice_inputs  [get_ports {slice_credit_*}]
set slice_outputs [get_ports {slice_valid* slice_last* slice_alloc* slice_tag* slice_way_mask* slice_addr* slice_data*}]

# The credit inputs come from the top's ports, whose 330 ps leave a narrow
# window between setup at SS and hold at FF. They keep the planned budget:
# at 440 ps the partition shortened their paths inside, the top needed
# 30 ps more hold delay in front of them and missed setup by 17.6 ps (run
# t18), and with a minimum of -30 ps the partition missed both (run p14).
set_input_delay  {*}$outside -max 390 $slice_inputs
set_input_delay  {*}$outside -min 0   $slice_inputs
set_output_delay {*}$outside -max 450 $slice_outputs
set_output_delay {*}$outside -min 0   $slice_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 460 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 460 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
