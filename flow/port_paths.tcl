if {[catch {
    set corner $::env(PORT_CORNER)
    if {$corner eq "slow"} {
        set check setup
        set path_delay max
    } elseif {$corner eq "fast"} {
        set check hold
        set path_delay min
    } else {
        error "PORT_CORNER is $corner, not slow or fast"
    }
    if {![llength $::env(PORT_LIBS)]} {
        error "PORT_LIBS names no Liberty file"
    }
    foreach file [concat $::env(PORT_LIBS) $::env(ROUTED_ODB) $::env(PORT_SPEF) $::env(TIMING_SDC)] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # one corner in this session
    set_thread_count $::env(THREADS)
    foreach lib $::env(PORT_LIBS) {
        read_liberty $lib
    }
    read_db $::env(ROUTED_ODB)
    set block [ord::get_db_block]

    # sign-off parasitics
    # A driver without parasitics is timed with no wire at all, so every net
    # with a load must be in the SPEF. Drivers of unloaded nets are left out.
    read_spef $::env(PORT_SPEF)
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
    if {$bare_nets} {
        error "$bare_nets loaded nets have no parasitics in $::env(PORT_SPEF)"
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

    # The budget is the port's -max delay, so it is read from the setup path
    # at both corners; the hold path shows the -min delay instead.
    proc port_budget {port direction} {
        set name [get_full_name $port]
        if {$direction eq "input"} {
            with_output_to_variable text { report_checks -path_delay max -from $port -digits 3 }
            set pattern {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay\s*$}
        } else {
            with_output_to_variable text { report_checks -path_delay max -to $port -digits 3 }
            set pattern {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay\s*$}
        }
        if {![regexp {\((?:input|output) port clocked by (\S+)\)} $text -> clock]} {
            puts $text
            error "no constrained path at $direction $name"
        }
        if {![regexp -line $pattern $text -> delay]} {
            puts $text
            error "no external delay in the path report of $name"
        }
        if {$direction eq "output"} {
            set delay [expr {-$delay}]
        }
        list $clock $delay
    }

    # worst path of each interface
    set lines [list [format "%-9s %-6s %5s %-10s %6s %-5s %8s  %-40s %s" \
        interface ports count clock budget check slack startpoint endpoint]]
    foreach {pattern clock} {in_* clk_stream coef_* clk_core hdr_* clk_core} {
        foreach direction {input output} {
            set ports [get_ports -quiet -filter "direction == $direction" $pattern]
            if {![llength $ports]} {
                error "no $direction port matches $pattern"
            }

            # every port on the interface clock with one budget
            set budgets {}
            foreach port $ports {
                lassign [port_budget $port $direction] port_clock delay
                if {$port_clock ne $clock} {
                    error "[get_full_name $port] is timed on $port_clock, not $clock"
                }
                dict set budgets [format %.3f $delay] [get_full_name $port]
            }
            if {[dict size $budgets] != 1} {
                error "$pattern ${direction}s have the budgets [dict keys $budgets]"
            }

            if {$direction eq "input"} {
                set select [list -from $ports]
            } else {
                set select [list -to $ports]
            }
            set paths [find_timing_paths -path_delay $path_delay {*}$select -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                error "no constrained $check path at the $pattern ${direction}s"
            }
            set path [lindex $paths 0]
            lappend lines [format "%-9s %-6s %5d %-10s %6.3f %-5s %8.3f  %-40s %s" \
                $pattern $direction [llength $ports] $clock [dict keys $budgets] $check \
                [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }

    # report
    set file $::env(TIMING_REPORTS)/port_paths_$corner.rpt
    puts "\n[file tail $file]"
    puts [join $lines \n]
    file mkdir $::env(TIMING_REPORTS)
    set out [open $file.new w]
    puts $out "$::env(ROUTED_ODB) with $::env(PORT_SPEF) and $::env(TIMING_SDC), $corner corner, propagated clocks"
    puts $out [join $lines \n]
    close $out
    file rename -force $file.new $file
} message]} {
    puts "port_paths: $message"
    exit 1
}
