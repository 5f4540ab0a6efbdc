# clock
create_clock -name clk -period 9.708 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# scan_en is held low in functional mode. The flow sets flow_scan_en_free and
# leaves it unset, so that the shift paths also get hold repair.
if {!([info exists ::flow_scan_en_free] && $::flow_scan_en_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pixel input, west edge
set_input_delay {*}$outside -max 3.9 [get_ports pix_*]
set_input_delay {*}$outside -min 0.0 [get_ports pix_*]

# tagged-pixel output, east edge
set_output_delay {*}$outside -max 4.4 [get_ports tag_*]
set_output_delay {*}$outside -min 0.0 [get_ports tag_*]

# detection port, north edge
set_input_delay {*}$outside -max 5.3 [get_ports det_ready]
set_input_delay {*}$outside -min 0.0 [get_ports det_ready]
set_output_delay {*}$outside -max 5.3 [get_ports {det_valid det_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {det_valid det_data[*]}]

# scan ports, south edge
# they are quiet in functional mode; the test controller is given a quarter
# of the period on each side, as in shift mode
set_input_delay {*}$outside -max 2.4 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2.4 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# reset
# rst_n asserts asynchronously and reaches only the synchronizer's clear.
# Half a period bounds the wire from the west edge, so that a change that
# reaches the pin that long before a rising edge of clk is taken at that
# edge; hold has no meaning for an asynchronous input.
set_max_delay 4.854 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
