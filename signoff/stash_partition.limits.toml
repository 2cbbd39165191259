# Stash partition: limits from the specification

kind = "block"
kit  = "asap7"

# Planned size: twice the estimate of 35,000 cells, as a ceiling
cells = 70000

[limits]
# Static drop: 2.5% per rail shared between the levels, 0.5% inside a partition
ir_drop_pct = 0.5

[routing]
# Partitions route M1 to M6; M7 and above belong to the top
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
# Estimated macro power for the drop analysis
fakeregfile_64x64 = 1.2
fakeregfile_32x46 = 0.5

# Clocks
# The partition has one clock port, clk. In shift mode it carries the scan clock.
[[timing.clock]]
name           = ["scan_clk", "clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: 95.04 x 172.8 um (1:1.82), 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 16430
