# slew at every pin of the clock network against the SDC's clock-path limit
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_def $::env(ROUTED_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)

    set limit $::env(CLOCK_SLEW_LIMIT)
    set checked 0
    set over 0
    set worst 0.0
    foreach inst [get_cells *] {
        foreach pin [get_pins -of_objects $inst] {
            if {![sta::is_clock $pin]} continue
            set slew [get_property $pin slew_max]
            if {$slew eq ""} continue
            incr checked
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                incr over
                if {$over <= 20} {
                    puts [format "%-52s %8.3f" [get_full_name $pin] $slew]
                }
            }
        }
    }
    if {!$checked} {
        error "no clock pin found"
    }
    puts [format "%s %s: %d clock pins, worst slew %.3f ns, limit %.3f ns, over: %d" \
        $::env(MODE) $::env(CORNER) $checked $worst $limit $over]
    if {$over} {
        exit 1
    }
} message]} {
    puts "clock_slew: $message"
    exit 1
}
