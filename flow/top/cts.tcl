# Top level clock tree

source flow/top/setup.tcl

# Load the placement with spares, at both corners
read_kit_corners $netlist $partition_corner_libs
read_db $stage_dir/spares.odb
set_kit_rules
read_checked_sdc $sdc

# Build the trees, balanced against the partitions
# The partitions' clock pins stay on the tree: their timing views give the insertion
# delay inside each partition, which the tree builder counts into its balance.
set detached_clock_pins {}
set clock_skew_limit 40
source flow/common/cts.tcl

# Delay the lanes' clock pins
# The tree builder balances each partition by its timing view, which left the lanes'
# registers about 40 ps ahead of the top's in the clock tree report. A buffer in front of
# each lane's clock pin takes most of that back, and timing is repaired again around it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemlik_lane"} {
    set name [$inst getName]_clock_delay
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [$inst getName]/clk_core] \
      -buffer_name $name -net_name ${name}_net
    puts "cts: [$inst getName]/clk_core delayed by a buffer"
  }
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}
report_clock_latency -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Save again
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
puts "cts: saved $stage_dir/cts.odb with the delayed lane clocks"
