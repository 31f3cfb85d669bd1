# Voxel partition set-up

set design gemlik_voxel
set stage_dir build/voxel
set netlist $::env(VOXEL_NETLIST)
set sdc $::env(VOXEL_SDC)

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

# Scan chains, by clock port
set scan_chains {clk_core 8}

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5
