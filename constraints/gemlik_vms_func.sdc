# Gemlik-VMS top, functional mode

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock domain crossings
# clk_core and hclk have no phase relation, and every crossing passes the
# START handshake, the configuration hold or a status synchronizer. Each
# crossing is bounded to one clk_core period, shorter than the synchronizer
# latency that the handshake counts on, and hold is not checked. No clock
# groups are set, because they would drop this bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode
# Scan shift is off, the clock gates follow their enables and the reset
# synchronizer follows rst_core_n.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set hclk_outside [at_mean_arrival hclk]

# Core reset
# rst_core_n is asserted asynchronously and released through the reset
# synchronizer. Its path from the pin to the synchronizer may take 300 ps past
# the port budget of 200 ps, and hold (removal) is not checked. The input delay
# counts from the mean clock arrival and the bound ends at the synchronizer's
# own clock arrival, both as measured on the layout, so the bound is 500 ps.
set_input_delay {*}$core_outside -max 200 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_max_delay 500 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Memory port
set mem_in [get_ports {mem_arready mem_rvalid mem_rid* mem_rdata* mem_rresp* mem_rlast mem_awready mem_wready mem_bvalid mem_bresp*}]
set mem_out [get_ports {mem_arvalid mem_arid* mem_araddr* mem_arlen* mem_rready mem_awvalid mem_awaddr* mem_awlen* mem_wvalid mem_wdata* mem_wstrb* mem_wlast mem_bready}]
set_input_delay {*}$core_outside -max 550 $mem_in
set_input_delay {*}$core_outside -min 0 $mem_in
set_output_delay {*}$core_outside -max 550 $mem_out
set_output_delay {*}$core_outside -min 0 $mem_out

# Voxel stream
set_input_delay {*}$core_outside -max 400 [get_ports vox_tready]
set_input_delay {*}$core_outside -min 0 [get_ports vox_tready]
set vox_out [get_ports {vox_tvalid vox_tdata* vox_tlast}]
set_output_delay {*}$core_outside -max 400 $vox_out
set_output_delay {*}$core_outside -min 0 $vox_out

# AHB-Lite registers and interrupt
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set_output_delay {*}$hclk_outside -max 1250 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# AHB-Lite reset
set_input_delay {*}$hclk_outside -max 500 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]

# Scan
# Chain 2 is the hclk chain. Every other chain, scan_en and test_mode
# belong to clk_core.
set core_scan_in {scan_en test_mode scan_in[0] scan_in[1]}
set core_scan_out {scan_out[0] scan_out[1]}
for {set chain 3} {$chain < 43} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 200 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$hclk_outside -max 500 [get_ports {scan_in[2]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$hclk_outside -max 500 [get_ports {scan_out[2]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[2]}]
