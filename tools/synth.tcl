set out [lindex $argv 0]
set sources [lrange $argv 1 end]

set_thread_count $::env(THREADS)

# cells first, macros last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)

# the scan clock gate is barred by its library but is the gate that the design wants
unset_dont_use sg13g2_slgcp_1
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the RTL, so the sign-off comparison can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1

read_rtl -top $::env(DESIGN) {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/$::env(DESIGN).v

report_cell_usage > $out/cells.rpt
report_design_area >> $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate > $out/estimate.rpt
