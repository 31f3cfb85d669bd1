# Lane partition views

source flow/lane_8533/setup.tcl
source flow/common/abstract.tcl

# Load the routed partition at the corner of this session
set corner $::env(VIEW_CORNER)
read_kit_libs $netlist $sram_libs $corner
read_db $stage_dir/final.odb
set_kit_rules
write_partition_views $design $sdc $stage_dir $corner
