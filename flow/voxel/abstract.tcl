# Voxel partition views

source flow/voxel/setup.tcl
source flow/common/abstract.tcl

read_kit_libs $netlist {}
read_db $stage_dir/place.odb
set_kit_rules
write_partition_views $design $sdc $stage_dir
