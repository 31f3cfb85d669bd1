# Gemlik-VMS top level: the specification's limits at the 8533 speed grade
kind = "block"
kit = "asap7"
cells = 18000

# Core clock, the LPDDR5X-8533 command clock (1.0667 GHz), at the slow corner
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

# Fabric clock, asynchronous to clk_core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Memory port, AXI4 manager to a distant NoC
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Voxel stream, AXI4-Stream to the adjacent coder
[[timing.port]]
name = ["vox_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite registers and interrupt, on the fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every other port, and every port in scan shift: 20% of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Static IR drop: the specification's 2.5% per rail is shared as 1.5% at the
# top, whose grid carries the current of all five partitions, and 1.0% in
# each partition
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Sustained throughput on the testbench's workload run
[[goal]]
figure = "bench_pass0_beats_per_kcycle"
min = 950

[[goal]]
figure = "bench_merge_entries_per_kcycle"
min = 950

# Outline at RTL freeze: two lanes on each side of the voxel partition, about
# 2:1, with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 83100
