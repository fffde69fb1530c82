source flow/open.tcl

# every endpoint timed
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
stop_on "check_setup found gaps in the constraints" $setup_log

# thinner cells at the east end of the west macro column
# The program bank and nonzero-count pins turn there onto the vertical
# layers beside the macros, which blocks the track rows next to them; at
# full density the global route overflowed on Metal2 and Metal4 there.
set bank [macro_box u_fetch.u_bank0.*]
set count [macro_box u_lsu.u_count.*]
set reach [expr {$::env(CORNER_REACH) * $::dbu}]
create_blockage -max_density $::env(CORNER_DENSITY) -region [list \
    [expr {[$count xMax] / double($::dbu)}] [expr {[$bank yMin] / double($::dbu)}] \
    [expr {([$count xMax] + $reach) / double($::dbu)}] [expr {([$count yMax] + $reach) / double($::dbu)}]]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUT)
