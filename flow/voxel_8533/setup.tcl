# Voxel partition set-up, speed grade 8533

set design gemlik_voxel
set stage_dir build/voxel_8533
set netlist build/voxel_8533/synth.v
set sdc constraints/gemlik_voxel_8533_func.sdc

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

# Scan chains, by clock port
set scan_chains {clk_core 8}

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5
