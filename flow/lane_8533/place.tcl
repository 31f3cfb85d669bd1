# Lane partition placement

source flow/lane_8533/setup.tcl

# Load the floorplan
read_kit_libs $netlist $sram_libs
read_db $stage_dir/floorplan.odb
set_kit_rules
read_checked_sdc $sdc

# Place at 60% local density
set place_density 0.60
source flow/common/place.tcl
