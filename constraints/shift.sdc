# core period
# A faster grade sets core_period before it reads this file.
if {![info exists core_period]} {
    set core_period 8.474
}

# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_stream -period 40.0 [get_ports clk_stream]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# the reset synchronizers are bypassed and the scan ports gated in, as the tester holds test_mode high
set_case_analysis 1 [get_ports test_mode]
# every scan flip-flop takes its scan input and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports in_ready]
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# clk_stream: input stream and chain 0
set stream_clock [at_mean_arrival clk_stream]
set stream_inputs [get_ports {in_data[*] in_valid scan_in[0]}]
set stream_outputs [get_ports {in_ready scan_out[0]}]
set_input_delay {*}$stream_clock -max 10.0 $stream_inputs
set_input_delay {*}$stream_clock -min 0.0 $stream_inputs
set_output_delay {*}$stream_clock -max 10.0 $stream_outputs
set_output_delay {*}$stream_clock -min 0.0 $stream_outputs

# clk_core: coefficient and header ports, chains 1 to 7
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {coef_ready hdr_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {coef_data[*] coef_block[*] coef_last coef_valid hdr_data[*] hdr_status hdr_valid
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# resets
# With test_mode high each reset port drives its own domain's flip-flops directly. Bound the assertion as in functional mode and leave out the hold check, since the tester changes the resets only with the clocks stopped.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_stream_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_stream_n}]

# fifo pointer crossings
# The Gray pointers still cross between the unrelated shift clocks in capture. Keep the functional bound, so that a bit never lands a cycle late, and skip hold between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_stream] -to [get_pins {u_packet.u_write_pointer_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_stream] -to [get_pins {u_packet.u_write_pointer_sync.first_stage*/D}]
# The read pointer returns to clk_stream the same way, with the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_stream_in.u_read_pointer_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_stream_in.u_read_pointer_sync.first_stage*/D}]
