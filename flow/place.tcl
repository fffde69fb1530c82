source flow/open.tcl
set reports $::env(STAGE_REPORTS)
file mkdir $reports

global_connect
estimate_parasitics -placement

# a buffer at every port
# buffer_ports leaves out the inputs that the mode constraints hold constant,
# but the test and reset ports switch in some mode, so they get one too.
buffer_ports -inputs -outputs
foreach name {test_mode scan_en rst_core_n rst_stream_n} {
    set net [[$block findBTerm $name] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${name}_port -net_name ${name}_port
    }
}

# the scan outputs come from their test_mode gates, which buffer_ports
# leaves alone since the gates hold them constant in func
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set index [string map {[ _ ] {}} [$bterm getName]]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${index}_port -net_name ${index}_port
        }
    }
}

# Later timing repair moved loads of rst_core_n from its port buffer back
# onto the port net, so the nets between the ports and their buffers are
# held from here on.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net isSpecial] || [$bterm getName] in {clk_core clk_stream}} continue
    $net setDoNotTouch 1
}

# Nets from the macro pins that KEEP_MACRO_NETS names (instance/pin
# patterns) are held whole, so that no repair puts a buffer between a
# macro's read data and the registers that capture it at the pins.
if {[llength $::env(KEEP_MACRO_NETS)]} {
    set kept 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            foreach pattern $::env(KEEP_MACRO_NETS) {
                if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                    incr kept
                    break
                }
            }
        }
    }
    puts "macro nets held whole: $kept"
}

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
        lappend bank_pins {*}[get_pins "$bank.g_*.u_macro/$pin"]
    }
}
report_checks -to $bank_pins -path_delay max -scenes slow -endpoint_path_count 1 -group_path_count 40 -format end -digits 3 > $reports/bank_setup_slow.rpt
report_checks -to $bank_pins -path_delay min -scenes slow -endpoint_path_count 1 -group_path_count 40 -format end -digits 3 > $reports/bank_hold_slow.rpt
report_checks -to $bank_pins -path_delay min -scenes fast -endpoint_path_count 1 -group_path_count 40 -format end -digits 3 > $reports/bank_hold_fast.rpt
report_checks -to $bank_pins -path_delay max -scenes slow -digits 3 -fields {slew capacitance fanout} > $reports/bank_setup_worst.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
