# the pin's transition limit, the first max_transition after the pin's
# group in its cell's Liberty
proc transition_limit {cell pin} {
    foreach file $::env(PIN_LIBS) {
        set in [open $file]
        set in_cell 0
        set in_pin 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set in_cell [expr {$name eq $cell}]
            } elseif {$in_cell && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set in_pin [expr {$name eq $pin}]
            } elseif {$in_pin && [regexp {max_transition\s*:\s*"?([0-9.]+)} $line -> limit]} {
                close $in
                return $limit
            }
        }
        close $in
    }
    error "no max_transition for $cell/$pin"
}

if {[catch {
    set corner $::env(PIN_CORNER)
    foreach file [concat $::env(PIN_LIBS) $::env(ROUTED_ODB) $::env(PIN_SPEF) $::env(TIMING_SDC)] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # one corner in this session, on sign-off's parasitics
    set_thread_count $::env(THREADS)
    foreach lib $::env(PIN_LIBS) {
        read_liberty $lib
    }
    read_db $::env(ROUTED_ODB)
    read_spef $::env(PIN_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC)
    set_propagated_clock [all_clocks]

    # setup, hold, transition and its limit at each pin
    set out [open $::env(PIN_REPORT) w]
    puts $out [format "%-44s %-6s %10s %10s %12s %12s %10s" pin corner setup_ns hold_ns clock_ns transition_ns limit_ns]
    foreach name $::env(PIN_NAMES) {
        set pin [get_pins $name]
        if {[llength $pin] != 1} {
            error "no pin $name"
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set transition [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set inst [get_cells -of_objects $pin]
        set limit [transition_limit [get_property $inst ref_name] [get_property $pin lib_pin_name]]
        set clock [get_property [get_pins -of_objects $inst -filter "is_register_clock"] arrival_max_rise]
        if {$setup eq "" || $hold eq "" || abs($setup) > 1e6 || abs($hold) > 1e6} {
            error "$name is not timed"
        }
        puts $out [format "%-44s %-6s %10.3f %10.3f %12.3f %12.3f %10s" $name $corner $setup $hold $clock $transition $limit]
        if {$transition > $limit} {
            error "$name: transition $transition ns over its limit of $limit ns"
        }
    }
    close $out
} message]} {
    puts "pin_timing: $message"
    exit 1
}
