# Gemlik-VMS lane partition, functional mode, speed grade 8533

# clk_core
create_clock -name clk_core -period 937.5 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The leaf SRAM has only a typical view, so it gets 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Functional mode
# Scan shift is off and the root clock gate follows clk_en.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Partition port budget
# Every port is registered on both sides. The outside of a path holds the
# other side's 368.75 ps and 200 ps of channel wire.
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
set pass_in [get_ports {pass_start pass_kind* cfg_*}]
set_input_delay {*}$outside -max $outside_max $pass_in
set_input_delay {*}$outside -min 0 $pass_in
set_output_delay {*}$outside -max $outside_max [get_ports lane_idle]
set_output_delay {*}$outside -min 0 [get_ports lane_idle]

# Input entries and run lengths
set entry_in [get_ports {in_valid in_leaf* in_last in_data* run_valid run_leaf* run_length*}]
set_input_delay {*}$outside -max $outside_max $entry_in
set_input_delay {*}$outside -min 0 $entry_in
set_output_delay {*}$outside -max $outside_max [get_ports in_stall]
set_output_delay {*}$outside -min 0 [get_ports in_stall]

# Refill requests
set_output_delay {*}$outside -max $outside_max [get_ports {req_valid req_leaf*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_leaf*}]

# Output stream and credits
set_input_delay {*}$outside -max $outside_max [get_ports out_credit*]
set_input_delay {*}$outside -min 0 [get_ports out_credit*]
set stream_out [get_ports {out_valid out_last out_data*}]
set_output_delay {*}$outside -max $outside_max $stream_out
set_output_delay {*}$outside -min 0 $stream_out
