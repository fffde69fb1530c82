# SRAM input hold at the fast corner under a wider hold uncertainty; every
# input that would miss fails the check
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(FAST_LIB)
    foreach lib $::env(MACRO_FAST_LIBS) {
        read_liberty $lib
    }
    read_def $::env(ROUTED_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) [all_clocks]

    set checked 0
    set touched 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} continue
            set slack [get_property $pin slack_min]
            if {$slack eq "" || abs($slack) > 1e6} continue
            incr checked
            if {$slack < 0} {
                incr touched
                if {$touched <= 20} {
                    puts [format "%-52s %8.3f" [get_full_name $pin] $slack]
                }
            }
        }
    }
    if {!$checked} {
        error "no timed SRAM input found"
    }
    puts "SRAM inputs timed: $checked, missing hold with $::env(HOLD_UNCERTAINTY) ns uncertainty at the fast corner: $touched"
    if {$touched} {
        puts "FAIL: SRAM input hold"
        exit 1
    }
    puts PASS
} message]} {
    puts "sram_hold: $message"
    exit 1
}
