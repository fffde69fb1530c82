source flow/open.tcl

# every endpoint timed
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
stop_on "check_setup found gaps in the constraints" $setup_log

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUT)
