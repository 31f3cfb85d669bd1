# Lane partition set-up, speed grade 8533

set design gemlik_lane
set stage_dir build/lane_8533
set netlist build/lane_8533/synth.v
set sdc constraints/gemlik_lane_8533_func.sdc

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

set sram_lefs [list $platform/lef/fakeregfile_128x64.lef]
set sram_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib]

# Scan chains, by clock port
set scan_chains {clk_core 8}

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
