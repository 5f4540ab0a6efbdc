# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# scan_en is held high: every flip-flop takes its scan input and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports, south edge
# the test controller takes 10 ns of the 40 ns shift cycle on each side
set_input_delay {*}$outside -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# functional ports keep their budgets while shifting
set_input_delay {*}$outside -max 3.9 [get_ports pix_*]
set_input_delay {*}$outside -min 0.0 [get_ports pix_*]
set_output_delay {*}$outside -max 4.4 [get_ports tag_*]
set_output_delay {*}$outside -min 0.0 [get_ports tag_*]
set_input_delay {*}$outside -max 5.3 [get_ports det_ready]
set_input_delay {*}$outside -min 0.0 [get_ports det_ready]
set_output_delay {*}$outside -max 5.3 [get_ports {det_valid det_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {det_valid det_data[*]}]

# reset
# rst_n is ignored while scan_en is high, so this bound matches no path in
# this mode; it is kept so that the reset is treated alike in both modes
set_max_delay 4.854 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
