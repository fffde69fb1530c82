if {[catch {
    set_thread_count $::env(THREADS)
    foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(ROUTED_ODB)
    set block [ord::get_db_block]

    # sign-off parasitics
    # A driver without parasitics is timed with no wire at all, so every net
    # with a load must be in the SPEF. Drivers of unloaded nets are left out.
    read_spef $::env(TIMING_SPEF)
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        error "cannot read the parasitic annotation report"
    }
    set unannotated {}
    foreach line [split $annotation \n] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            dict set unannotated [string map {\\ {}} $pin] 1
        }
    }
    set bare_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [concat [$net getITerms] [$net getBTerms]]
        if {[llength $pins] < 2} continue
        foreach pin $pins {
            if {[dict exists $unannotated [string map {\\ {}} [$pin getName]]]} {
                if {$bare_nets < 10} {
                    puts "no parasitics for loaded net [$net getName]"
                }
                incr bare_nets
                break
            }
        }
    }
    # A layout stage's own estimate leaves out nets that case analysis holds
    # constant or that have no wire; TIMING_ESTIMATE 1 counts them only.
    if {$bare_nets && [info exists ::env(TIMING_ESTIMATE)] && $::env(TIMING_ESTIMATE)} {
        puts "$bare_nets loaded nets have no parasitics in $::env(TIMING_SPEF), a layout stage's estimate"
    } elseif {$bare_nets} {
        error "$bare_nets loaded nets have no parasitics in $::env(TIMING_SPEF)"
    }

    # constraints and propagated clocks
    set ::clock_tree_built 1
    with_output_to_variable sdc_log { read_sdc $::env(TIMING_SDC) }
    puts $sdc_log
    foreach line [split $sdc_log \n] {
        if {[regexp {not found|matches nothing|no match} $line]} {
            error "constraint names nothing: $line"
        }
    }
    set_propagated_clock [all_clocks]

    proc find_clock {name} {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            error "no clock $name in $::env(TIMING_SDC)"
        }
        return $clock
    }

    # Clock arrival is taken midway between the early and the late arrival, as
    # sign-off takes the insertion delay. A rise later than half the period
    # would come from the falling edge and is refused.
    proc clock_arrival {pin clock} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set name [get_full_name $pin]
        if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
            error "no clock arrives at $name"
        }
        set arrival [expr {($early + $late) / 2}]
        if {$arrival < 0 || $arrival >= [get_property $clock period] / 2} {
            error "clock arrival of $arrival ns at $name is not from the rising edge"
        }
        return $arrival
    }

    # SRAM macros
    set macro_masters {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_masters [[$inst getMaster] getName]
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        error "no SRAM macro in $::env(ROUTED_ODB)"
    }

    # register arrivals per clock tree, without macros and clock gates
    set clock_mean {}
    set skew_lines [list [format "%-10s %9s %8s %8s %8s %8s  %-48s %s" clock registers min max spread mean earliest latest]]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set count 0
        set total 0.0
        set earliest ""
        set latest ""
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $macro_masters} continue
            set gate 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    set gate 1
                }
            }
            if {$gate} continue
            set arrival [clock_arrival $pin $clock]
            if {$earliest eq "" || $arrival < $min} {
                set min $arrival
                set earliest [get_full_name $pin]
            }
            if {$latest eq "" || $arrival > $max} {
                set max $arrival
                set latest [get_full_name $pin]
            }
            set total [expr {$total + $arrival}]
            incr count
        }
        if {!$count} {
            error "no register on clock $name"
        }
        dict set clock_mean $name [expr {$total / $count}]
        lappend skew_lines [format "%-10s %9d %8.3f %8.3f %8.3f %8.3f  %-48s %s" \
            $name $count $min $max [expr {$max - $min}] [dict get $clock_mean $name] $earliest $latest]
    }

    # SRAM clock pins against the mean register arrival of their clock
    set lead_lines [list [format "%-52s %-10s %8s %8s %8s" pin clock arrival mean lead]]
    foreach inst $macros {
        set clock_pins 0
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![get_property $pin is_register_clock]} continue
            incr clock_pins
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} {
                error "SRAM clock pin [get_full_name $pin] carries [llength $clocks] clocks"
            }
            set name [get_name [lindex $clocks 0]]
            set arrival [clock_arrival $pin [lindex $clocks 0]]
            set mean [dict get $clock_mean $name]
            lappend lead_lines [format "%-52s %-10s %8.3f %8.3f %8.3f" \
                [get_full_name $pin] $name $arrival $mean [expr {$mean - $arrival}]]
        }
        if {!$clock_pins} {
            error "SRAM [$inst getName] has no clock pin"
        }
    }

    # crossing bounds
    # Each start or end of a bound must have a path under its max_delay, so a
    # lost exception or a broken pointer bit stops the report.
    proc bound_path {from to label} {
        set paths [find_timing_paths -path_delay max {*}$from {*}$to -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "no constrained path $label"
        }
        set path [lindex $paths 0]
        set end [get_full_name [get_property $path endpoint]]
        with_output_to_variable text { report_checks -path_delay max -digits 4 {*}$from -to [get_property $path endpoint] }
        if {![regexp -line {^\s*([0-9.]+)\s+[0-9.]+\s+max_delay\s*$} $text -> limit]} {
            puts $text
            error "the path to $end is not under a max_delay bound"
        }
        list [get_property $path slack] $limit [get_full_name [get_property $path startpoint]] $end
    }

    proc worst_bound {name paths} {
        set worst ""
        foreach path $paths {
            if {$worst eq "" || [lindex $path 0] < [lindex $worst 0]} {
                set worst $path
            }
        }
        lassign $worst slack limit start end
        format "%-14s %6.3f %5d %8.3f  %-48s %s" $name $limit [llength $paths] $slack $start $end
    }

    set bound_lines [list [format "%-14s %6s %5s %8s  %-48s %s" bound limit paths slack startpoint endpoint]]
    foreach {name from_clock ends} {
        write_pointer clk_stream u_packet.u_write_pointer_sync.first_stage*/D
        read_pointer clk_core u_stream_in.u_read_pointer_sync.first_stage*/D
    } {
        set clock [find_clock $from_clock]
        set end_pins [get_pins -quiet $ends]
        if {![llength $end_pins]} {
            error "no pin $ends"
        }
        set paths {}
        foreach pin $end_pins {
            lappend paths [bound_path [list -from $clock] [list -to $pin] "from $from_clock to [get_full_name $pin]"]
        }
        lappend bound_lines [worst_bound $name $paths]
    }
    set paths {}
    foreach port {rst_core_n rst_stream_n} {
        set start [get_ports -quiet $port]
        if {$start eq ""} {
            error "no port $port"
        }
        lappend paths [bound_path [list -from $start] {} "from $port"]
    }
    lappend bound_lines [worst_bound reset $paths]

    # reports
    set inputs "$::env(ROUTED_ODB) with $::env(TIMING_SPEF) and $::env(TIMING_SDC), slow corner, propagated clocks"
    file mkdir $::env(TIMING_REPORTS)
    foreach {file lines} [list crossing_bounds.rpt $bound_lines sram_clock_leads.rpt $lead_lines register_skew.rpt $skew_lines] {
        puts "\n$file"
        puts [join $lines \n]
        set out [open $::env(TIMING_REPORTS)/$file.new w]
        puts $out $inputs
        puts $out [join $lines \n]
        close $out
    }
    foreach file {crossing_bounds.rpt sram_clock_leads.rpt register_skew.rpt} {
        file rename -force $::env(TIMING_REPORTS)/$file.new $::env(TIMING_REPORTS)/$file
    }
} message]} {
    puts "handoff_timing: $message"
    exit 1
}
