# Top level detailed route

source flow/top_8533/setup.tcl

# Load the global routes, timed against the built tree
read_kit_corners $netlist $partition_corner_libs
read_db $stage_dir/groute.odb
set_kit_rules
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

source flow/common/route.tcl

# Touch up the trees on the extracted wires
# Groups more than 15 ps ahead of each clock's latest group get one more buffer,
# which takes up what the global routes misjudged.
source flow/common/clock_balance.tcl
source flow/top_8533/clock_balance.tcl
read_spef $stage_dir/route.spef
set partition_latencies [read_partition_latencies [list \
  gemlik_lane build/lane_8533/views/gemlik_lane_clock.txt gemlik_voxel build/voxel_8533/views/gemlik_voxel_clock.txt] clk_core]
set added [touch_up_clock_sinks {clk_core hclk} slow $partition_latencies 15 3 $stage_dir/route.spef \
  $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt]

# Size the delay buffers to the mean
# One size of a group's own delay buffers brings each group nearer its clock's mean
# register arrival, at SS and at FF, than a whole buffer can, in two rounds on the
# extracted wires. Sign-off holds clock pins to 60 ps of slew at TT, and these nets
# are about 1.6 times slower at SS, so a size must keep 90 ps at the worst loaded
# corner.
source flow/common/delay_sizing.tcl
set delay_masters {}
foreach size {2 3 4 4f 6f 8 10 12 12f 16f} {
  lappend delay_masters BUFx${size}_ASAP7_75t_R
}
for {set round 1} {$round <= 2} {incr round} {
  incr added [routed_edit {
    puts "route: [size_delay_buffers {clk_core hclk} slow $partition_latencies $delay_masters 90.0] delay buffers resized"
  } $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
}

# Time the ports from the touched-up trees
# The port budgets count from the mean register arrival, which the touch-ups moved, so
# the constraints are read again to time the ports as the routed layout will be.
read_checked_sdc $sdc

# Repair the hold that the later clocks took
set hold_margin 5.0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  incr added [routed_edit {repair_timing -hold -hold_margin $hold_margin} $bottom_layer $top_layer \
    $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Take back hold buffers from paths that miss setup
# Hold repair at the clock tree stage and on the global routes padded the memory
# port's read data into the register slice for clock arrivals that the balance and
# the touch-ups moved, and those paths missed setup by up to 10 ps with 20 to 35 ps of
# hold slack to spare at the fast corner. Buffers that hold can do without, keeping
# its margin at every corner, are taken out and their nets routed again. Setup and hold
# are then repaired once more if either still misses.
set spare [spare_hold_buffers {slow fast} $hold_margin]
puts "route: [llength $spare] hold buffers to take out of paths that miss setup"
if {[llength $spare]} {
  incr added [routed_edit {remove_buffers {*}$spare} $bottom_layer $top_layer \
    $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
  incr added [routed_edit {repair_timing -setup -setup_margin 5} $bottom_layer $top_layer \
    $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  incr added [routed_edit {repair_timing -hold -hold_margin $hold_margin} $bottom_layer $top_layer \
    $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Hold on the memory port's read data, for flat timing
# Flat timing counts the port from a mean clock arrival about 6 ps earlier at FF than
# the top's own, so the read data are brought to 10 ps of hold at FF here, by slowing
# the cells of their paths where they stand rather than adding cells to the crowded
# register slice. The kit's hold buffers (HBnxp67), which the flow keeps out of
# general repair as weak drivers, fit the sites of the buffers that they replace.
source flow/common/port_hold.tcl
set port_hold_target 10.0
set port_hold_masters {}
foreach size {2 3 4 4f 6f} {
  lappend port_hold_masters BUFx${size}_ASAP7_75t_R
}
foreach size {1 2 3 4} {
  lappend port_hold_masters HB${size}xp67_ASAP7_75t_R
}
incr added [routed_edit {
  size_port_hold_buffers {mem_r*} fast $port_hold_target 30.0 $port_hold_masters
} $bottom_layer $top_layer $stage_dir/reports/route_drc.rpt $stage_dir/route.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Save the touched-up layout
if {$added > 0} {
  check_placement -verbose
  check_supplies {VDD VSS}
  check_macros
  write_db $stage_dir/route.odb
  write_def $stage_dir/route.def
  puts "route: saved $stage_dir/route.odb with $added cells added or resized"
}
