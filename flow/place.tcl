source flow/open.tcl
set reports $::env(STAGE_REPORTS)
file mkdir $reports

global_connect
estimate_parasitics -placement

# repair
repair_design -case_ports
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
global_connect

with_output_to_variable placement_log { check_placement -verbose }
puts $placement_log
if {[regexp -nocase {violation|overlap|unplaced|fail} $placement_log]} {
    error "placement is not legal"
}
check_supplies
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
stop_on "check_setup found gaps in the constraints" $setup_log

# timing at the slow corner, with hold at both
estimate_parasitics -placement
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
report_wns -max > $reports/wns.rpt
report_tns -max >> $reports/wns.rpt
report_wns -min >> $reports/wns.rpt
report_tns -min >> $reports/wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $reports/hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold_fast.rpt

# program bank address and enable
set bank_pins {}
foreach bank {u_fetch.u_bank0 u_fetch.u_bank1} {
    foreach pin {A_ADDR* A_MEN} {
        lappend bank_pins {*}[get_pins "$bank.g_512x64.u_macro/$pin"]
    }
}
report_checks -to $bank_pins -path_delay max -scenes slow -endpoint_path_count 1 -group_path_count 40 -format end -digits 3 > $reports/bank_setup_slow.rpt
report_checks -to $bank_pins -path_delay min -scenes slow -endpoint_path_count 1 -group_path_count 40 -format end -digits 3 > $reports/bank_hold_slow.rpt
report_checks -to $bank_pins -path_delay min -scenes fast -endpoint_path_count 1 -group_path_count 40 -format end -digits 3 > $reports/bank_hold_fast.rpt
report_checks -to $bank_pins -path_delay max -scenes slow -digits 3 -fields {slew capacitance fanout} > $reports/bank_setup_worst.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
