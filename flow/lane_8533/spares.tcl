# Lane partition spare cells

source flow/lane_8533/setup.tcl

# Load the placement
read_kit_libs $netlist $sram_libs
read_db $stage_dir/place.odb
set_kit_rules
read_checked_sdc $sdc

# Give each cluster set two flops on the register tree
# Clusters keep 3 um from the SRAMs, outside their 2 um row keep-out.
set spare_flops {clk_core 2}
set spare_margin 3.0
source flow/common/spares.tcl
