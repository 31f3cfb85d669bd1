# Gemlik-VMS voxel partition, functional mode, speed grade 8533

# clk_core
create_clock -name clk_core -period 937.5 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode
# Scan shift is off and the root clock gate follows clk_en.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Partition port budget
# Every port is registered on both sides, also the memory port and the
# voxel stream, which meet the top's register slices. The outside of a path
# holds the other side's 368.75 ps and 200 ps of channel wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_max 568.75

# Reset, clock enable and scan
set control_in [get_ports {rst_n clk_en scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $outside_max $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $outside_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Pass control
set pass_in [get_ports {pass_start pass_kind* pass_last cfg_*}]
set pass_out [get_ports {pass_done pass_status* voxel_idle}]
set_input_delay {*}$outside -max $outside_max $pass_in
set_input_delay {*}$outside -min 0 $pass_in
set_output_delay {*}$outside -max $outside_max $pass_out
set_output_delay {*}$outside -min 0 $pass_out

# Lane interfaces
foreach lane {l0 l1 l2 l3} {
    set lane_in [get_ports "${lane}_in_stall ${lane}_req_valid ${lane}_req_leaf* ${lane}_out_valid ${lane}_out_last ${lane}_out_data*"]
    set lane_out [get_ports "${lane}_in_valid ${lane}_in_leaf* ${lane}_in_last ${lane}_in_data* ${lane}_run_valid ${lane}_run_leaf* ${lane}_run_length* ${lane}_out_credit*"]
    set_input_delay {*}$outside -max $outside_max $lane_in
    set_input_delay {*}$outside -min 0 $lane_in
    set_output_delay {*}$outside -max $outside_max $lane_out
    set_output_delay {*}$outside -min 0 $lane_out
}

# Memory port
set mem_in [get_ports {mem_arready mem_rvalid mem_rid* mem_rdata* mem_rresp* mem_rlast mem_awready mem_wready mem_bvalid mem_bresp*}]
set mem_out [get_ports {mem_arvalid mem_arid* mem_araddr* mem_arlen* mem_rready mem_awvalid mem_awaddr* mem_awlen* mem_wvalid mem_wdata* mem_wstrb* mem_wlast mem_bready}]
set_input_delay {*}$outside -max $outside_max $mem_in
set_input_delay {*}$outside -min 0 $mem_in
set_output_delay {*}$outside -max $outside_max $mem_out
set_output_delay {*}$outside -min 0 $mem_out

# Voxel stream
set vox_out [get_ports {vox_tvalid vox_tdata* vox_tlast}]
set_input_delay {*}$outside -max $outside_max [get_ports vox_tready]
set_input_delay {*}$outside -min 0 [get_ports vox_tready]
set_output_delay {*}$outside -max $outside_max $vox_out
set_output_delay {*}$outside -min 0 $vox_out
