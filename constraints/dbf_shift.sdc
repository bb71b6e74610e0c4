source /opt/signoff/sdc.tcl

# clk at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test ports
# every chain shifts, the clock gates are open and dbf_reset_sync is bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]
# reset held inactive while shifting
set_case_analysis 1 [get_ports rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports s_axis_tready]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_load 0.010 [get_ports {scan_out[*]}]

set outside [at_mean_arrival clk]

# every port, a quarter of the period outside
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
