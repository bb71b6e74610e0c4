source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 7.52 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test ports
# the implementation flow sets DBF_SCAN_FREE and leaves both free, so that
# placement and hold repair also see the shift paths
if {![info exists ::env(DBF_SCAN_FREE)]} {
  # functional mode: no shift, clock gates on their enables, reset synchronizer in use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
# the block's timing views are written without the drivers, which would otherwise
# be counted into every arc of the view
if {![info exists ::env(DBF_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [get_ports s_axis_tready]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_load 0.010 [get_ports {scan_out[*]}]

set outside [at_mean_arrival clk]

# input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 3.0 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max 3.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 3.8 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out
set_input_delay {*}$outside -max 3.8 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# scan ports
# they carry no data in this mode and get the input stream's budget, so that the
# last flop of every chain stays constrained
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.0 $scan_ports
set_input_delay {*}$outside -min 0.0 $scan_ports
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n asserts asynchronously and is released through dbf_reset_sync, so it has
# no input delay. The bound covers the wire to the synchronizer and, with
# test_mode, the bypass into the reset tree. Hold is not timed on this input.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
