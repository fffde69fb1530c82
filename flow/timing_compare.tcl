set ::clock_tree_built 1
set netlist $::env(COMPARE_NETLIST)
source flow/open.tcl
source flow/backend.tcl
source flow/hold_paths.tcl
open_modes
propagate_clocks

# parasitics per scene
# The timer counts coupling capacitance as grounded, times the coupling
# factor, so a factor equal to the corner's scale brings a file with only
# its grounded capacitance scaled to sign-off's scaling of all of it.
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
    set spef $::env(COMPARE_SPEF_[string toupper $corner])
    set factor $::env(COMPARE_COUPLING_[string toupper $corner])
    if {![file readable $spef]} {
        error "no parasitics at $spef"
    }
    read_spef -corner $scene -coupling_reduction_factor $factor $spef
}

# constraints again
# The port delays count from the register nearest the clock's mean arrival,
# which the constraints pick when they are read, so they are read again on
# the extracted clock trees as sign-off reads them.
if {$::env(COMPARE_REREAD)} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    propagate_clocks
}

# derates and pessimism removal
if {!$::env(COMPARE_DERATE)} {
    foreach mode {func shift} {
        set_mode $mode
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
    }
    set_mode func
}
if {!$::env(COMPARE_CRPR)} {
    set ::sta_crpr_enabled 0
}

# sign-off's worst hold ends in each scene
set lines [list [table_head]]
foreach {scene mode corner} {
    slow func slow_1p08V_125C
    fast func fast_1p32V_m40C
    shift_slow shift slow_1p08V_125C
    shift_fast shift fast_1p32V_m40C
} {
    lassign [scene_slack $scene min] worst
    lappend lines [format "%-10s %-54s %8s %8.4f" $scene "worst hold" "" $worst]
    foreach end [signoff_ends $mode $corner $::env(COMPARE_ENDS)] {
        lassign $end reference pin start
        set parts [hold_path $pin -scenes $scene]
        same_start $scene $pin $parts $start
        lappend lines [table_line $scene $pin $reference $parts]
    }
}

write_table $lines [list \
    "scenes of the routing stage, netlist $::env(COMPARE_NETLIST)" \
    "spef slow $::env(COMPARE_SPEF_SLOW) coupling $::env(COMPARE_COUPLING_SLOW)" \
    "spef fast $::env(COMPARE_SPEF_FAST) coupling $::env(COMPARE_COUPLING_FAST)" \
    "constraints read again $::env(COMPARE_REREAD), derate $::env(COMPARE_DERATE), crpr $::env(COMPARE_CRPR)"]
