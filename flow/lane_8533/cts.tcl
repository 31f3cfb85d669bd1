# Lane partition clock tree

source flow/lane_8533/setup.tcl

# Load the placement with spares, at both corners
read_kit_corners $netlist [dict create SS $sram_libs FF $sram_libs]
read_db $stage_dir/spares.odb
set_kit_rules
read_checked_sdc $sdc

# Build the tree from the root clock gate, SRAM clock pins held off it
set detached_clock_pins {wclk rclk}
set clock_skew_limit 40
source flow/common/cts.tcl
