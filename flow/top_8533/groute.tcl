# Top level global route

source flow/top_8533/setup.tcl

# Load the clock tree, timed against the built tree
read_kit_corners $netlist $partition_corner_libs
read_db $stage_dir/cts.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

# Balance the trees to their latest sinks
# The tree builder left the top's registers spread over 60 ps on each clock, and it
# balances each partition by the earliest and latest latency of its view, not by its
# registers' mean. The port budgets at every level, and flat, count from the mean
# register arrival, so early groups of sinks are delayed to the latest. Each
# partition's mean latency comes with its views.
source flow/common/clock_balance.tcl
source flow/top_8533/clock_balance.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set partition_latencies [read_partition_latencies [list \
  gemlik_lane build/lane_8533/views/gemlik_lane_clock.txt gemlik_voxel build/voxel_8533/views/gemlik_voxel_clock.txt] clk_core]
balance_clock_sinks clk_core slow $partition_latencies 5 6
balance_clock_sinks hclk slow {} 5 6

# Set the setup margin of the repair
# The top keeps the 28 ps of setup slack of its first sign-off.
set setup_margin 35
source flow/common/groute.tcl
