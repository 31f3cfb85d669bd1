# Gemlik-VMS voxel partition: the specification's limits at the 8533 speed grade
kind = "block"
kit = "asap7"
cells = 40000

# Core clock, the LPDDR5X-8533 command clock (1.0667 GHz), at the slow corner
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Static IR drop: the specification's 2.5% per rail is shared as 1.0% in
# each partition and 1.5% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at RTL freeze: the frozen cells at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 14200
