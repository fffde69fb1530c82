source flow/open.tcl

# the worst setup path through one net, timed with a sign-off extraction
foreach {corner file} [list slow $::env(SLOW_SPEF) fast $::env(FAST_SPEF)] {
    read_spef -corner $corner $file
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -through [get_nets $::env(WINDOW_NET)] -digits 3 \
    -fields {slew capacitance fanout} > $::env(WINDOW_REPORT)
