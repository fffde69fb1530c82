source flow/hold_paths.tcl
set_thread_count $::env(THREADS)

# one mode at one corner, as sign-off times it
set corner $::env(COMPARE_CORNER)
set upper [string toupper $corner]
foreach lib [concat $::env(${upper}_LIB) $::env(MACRO_${upper}_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(DESIGN)

# Parasitics go in ahead of the constraints, which pick the port delays'
# reference register on the extracted trees, and once more after them.
set spef $::env(COMPARE_SPEF)
if {![file readable $spef]} {
    error "no parasitics at $spef"
}
read_spef -coupling_reduction_factor $::env(COMPARE_COUPLING) $spef
set ::clock_tree_built 1
set mode $::env(COMPARE_MODE)
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]
read_spef -coupling_reduction_factor $::env(COMPARE_COUPLING) $spef

# sign-off's worst hold ends
set signoff_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set lines [list [table_head]]
set worst ""
foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
lappend lines [format "%-10s %-54s %8s %8.4f" $corner "worst hold" "" $worst]
foreach end [signoff_ends $mode $signoff_corner $::env(COMPARE_ENDS)] {
    lassign $end reference pin start
    set parts [hold_path $pin]
    same_start $corner $pin $parts $start
    lappend lines [table_line $corner $pin $reference $parts]
}

write_table $lines [list \
    "mode $mode, corner $corner alone, netlist $::env(COMPARE_NETLIST)" \
    "spef $spef coupling $::env(COMPARE_COUPLING)"]
