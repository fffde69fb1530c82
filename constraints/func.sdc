# core period
# A faster grade sets core_period before it reads this file.
if {![info exists core_period]} {
    set core_period 8.474
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_stream -period 10.0 [get_ports clk_stream]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# scan and the reset bypass are off in functional operation, so their paths are not timed here
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low outside shift, which also keeps every scan mux on its data input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports in_ready]
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# clk_stream: input stream
set stream_clock [at_mean_arrival clk_stream]
set_input_delay {*}$stream_clock -max 5.0 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$stream_clock -min 0.0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$stream_clock -max 5.0 [get_ports in_ready]
set_output_delay {*}$stream_clock -min 0.0 [get_ports in_ready]

# clk_core: coefficient port
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 3.4 [get_ports coef_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports coef_ready]
set_output_delay {*}$core_clock -max 3.4 [get_ports {coef_data[*] coef_block[*] coef_last coef_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {coef_data[*] coef_block[*] coef_last coef_valid}]

# clk_core: header port
set_input_delay {*}$core_clock -max 3.8 [get_ports hdr_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports hdr_ready]
set_output_delay {*}$core_clock -max 3.8 [get_ports {hdr_data[*] hdr_status hdr_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {hdr_data[*] hdr_status hdr_valid}]

# resets
# Both reset ports assert every flip-flop asynchronously and are released through a synchronizer in each domain. Bound the assertion to one core period and leave out the hold check, which the synchronizer makes moot.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_stream_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_stream_n}]

# fifo pointer crossings
# The FIFO write pointer reaches clk_core only as Gray code through a two-stage synchronizer. Bound each bit to one core period so that the bits of one update land within a capture cycle, and skip hold between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_stream] -to [get_pins {u_packet.u_write_pointer_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_stream] -to [get_pins {u_packet.u_write_pointer_sync.first_stage*/D}]
# The read pointer returns to clk_stream the same way, with the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_stream_in.u_read_pointer_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_stream_in.u_read_pointer_sync.first_stage*/D}]
