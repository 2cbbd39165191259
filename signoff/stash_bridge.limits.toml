# Stash bridge top level: limits from the specification

kind = "block"
kit  = "asap7"

# Planned size: twice the estimate of 20,000 cells of the top's own, as a ceiling
cells = 40000

[limits]
# Static drop: 2.5% per rail shared between the levels, 2.0% at the top
ir_drop_pct = 2.0

[routing]
# The top routes signals to M7; M8 and M9 carry power
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks
# Scan shift is bound first, so that shift mode is never held to the functional period
[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "mbist"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# Link to the adjacent flit layer, on clk
[[timing.port]]
name      = ["link_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Slice write, credit and occupancy ports across the mesh, on clk
[[timing.port]]
name      = ["slice_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Configuration ring, on ring_clk
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_stash_gbps"
min    = 47.5

# One hot slice takes the full link rate
[[goal]]
figure = "bench_hot_slice_gbps"
min    = 47.5

[[goal]]
figure = "bench_ingress_latency_cycles"
max    = 10

[[goal]]
figure = "bench_occupancy_loop_cycles"
max    = 8

# Outline at RTL freeze: eight partitions of 95.04 x 172.8 um, the spine,
# the outer strips and channels of 8.64 um (about 223 x 743 um)
[[goal]]
figure = "die_area_um2"
max    = 165800
