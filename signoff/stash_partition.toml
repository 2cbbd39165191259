# ============================================================================
# stash_partition.toml
# Sign-off configuration of the stash partition
# ============================================================================

include = "signoff/stash_partition.limits.toml"
design  = "designs/stash_partition.json"

[files]
synth = "build/stash_partition/out/synth.v"
def   = "build/stash_partition/out/final.def"
gds   = "build/stash_partition/out/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stash_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stash_partition_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/stash_partition_mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Spine edge, one register stage from the bus stations and throttles
[[timing.port]]
name      = ["rst", "bus_*", "cfg_way_mask", "throttle", "queue_credit", "bist_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Outer edge, the top's 330 ps plus its port buffer and clock alignment
[[timing.port]]
name      = ["slice_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan ports, wired across the die to the top's test pins
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Clock and static test inputs
[[timing.port]]
name    = ["clk", "scan_en", "test_mode", "mbist_mode"]
modes   = ["func", "mbist"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift and capture on the 10 ns scan clock
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
lib   = { typical = "build/kit/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.v"]

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, mbist_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the test inputs select shift and the BIST path"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock mux, and the port keeps one test interface at both levels"
