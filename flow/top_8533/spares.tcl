# Top level spare cells

source flow/top_8533/setup.tcl

# Load the placement
read_kit_libs $netlist $partition_libs
read_db $stage_dir/place.odb
set_kit_rules
read_checked_sdc $sdc

# Give each cluster set a flop on each clock
# Clusters keep 1.5 um from the partitions, outside their 1 um row keep-out.
set spare_flops {clk_core 1 hclk 1}
set spare_margin 1.5
source flow/common/spares.tcl
