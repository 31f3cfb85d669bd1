# Lane partition set-up

set design gemlik_lane
set stage_dir build/lane
set netlist $::env(LANE_NETLIST)
set sdc $::env(LANE_SDC)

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
