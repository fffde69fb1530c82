source flow/open.tcl

# parasitics and clocks
# A routed layout is timed on its extraction, a placed or clock-tree layout on
# the placement estimate. Before the tree the clocks are ideal, and each SRAM
# clock pin that PLANNED_LEADS names is given its planned lead as latency.
if {[info exists ::env(GROUP_SPEF_SLOW)]} {
    read_spef -corner slow $::env(GROUP_SPEF_SLOW)
    read_spef -corner fast $::env(GROUP_SPEF_FAST)
    read_sdc $::env(FUNC_SDC)
} else {
    estimate_parasitics -placement
}

set propagated [expr {$::env(GROUP_CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort $macros]

# read clock pins on clk_core: A_CLK, and B_CLK of the two-port FIFO
proc read_clock_pin {macro} {
    set pin [get_pins -quiet $macro/B_CLK]
    if {[llength $pin]} {
        return $pin
    }
    get_pins $macro/A_CLK
}

if {!$propagated && [info exists ::env(PLANNED_LEADS)]} {
    foreach {pattern lead} $::env(PLANNED_LEADS) {
        foreach macro $macros {
            set pin [read_clock_pin $macro]
            if {[string match $pattern [get_full_name $pin]]} {
                set_clock_latency [expr {-$lead}] $pin
            }
        }
    }
}

# a group's worst setup path, with the lead of a macro read
set out [open $::env(GROUP_REPORT) w]
set detail [open [file rootname $::env(GROUP_REPORT)]_paths.rpt w]
puts $out [format "%-34s %8s %7s %7s  %s" group slack lead clk_q "startpoint -> endpoint"]

proc report_group {name args} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "group $name has no path"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    with_output_to_variable text {
        report_checks -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args \
            -fields {slew capacitance fanout} -digits 3
    }

    # the lead and the clock-to-output of a macro read, from the report's lines
    set lead "-"
    set clock_to_output "-"
    if {[string match read* $name]} {
        set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
        if {[llength $latencies] != 4} {
            error "group $name: no launch and capture latency in the report"
        }
        if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> pessimism]} {
            error "group $name: no pessimism line in the report"
        }
        set lead [format %.3f [expr {[lindex $latencies 3] - [lindex $latencies 1] + $pessimism}]]
        if {![regexp -line {^\s*(?:[0-9.]+\s+){0,3}([0-9.]+)\s+[0-9.]+\s+[v^]\s+\S+/[AB]_DOUT\[} $text -> clock_to_output]} {
            error "group $name: no macro output in the report"
        }
        set start [get_full_name [lindex $args 1]]
    }
    set line [format "%-34s %8.3f %7s %7s  %s -> %s" $name [get_property $path slack] $lead $clock_to_output $start $end]
    puts $::out $line
    puts $line
    puts $::detail "# $name"
    puts $::detail $text
}

# each macro's read, then the paths into it
foreach macro $macros {
    set short [string map {\\ "" .g_1024x64.u_macro "" .g_512x64.u_macro "" .g_256x64.u_macro "" .g_256x32.u_macro "" .g_512x32.u_macro ""} $macro]
    report_group "read $short" -from [read_clock_pin $macro]
}
set bank_address {}
set other_inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e6} continue
        if {[string match u_fetch.u_bank* $macro] && [string match A_ADDR* [get_property $pin name]]} {
            lappend bank_address $pin
        } else {
            lappend other_inputs $pin
        }
    }
}
report_group "redirect into bank address" -to $bank_address
foreach bank {u_bank0 u_bank1} {
    set pins [lmap pin $bank_address { expr {[string match *.$bank.* [get_full_name $pin]] ? $pin : [continue]} }]
    if {[llength $pins]} {
        report_group "redirect into $bank address" -to $pins
    }
}
report_group "other macro inputs" -to $other_inputs

# the two loops that pipelining cannot remove
report_group "window loop" -to [get_pins u_bitstream.win_q*/D]
report_group "bypass loop" -to [get_pins u_decode.m_value*/D]

# ports and crossings
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_stream}} {
        lappend inputs $port
    }
}
report_group "from input ports" -from $inputs
report_group "to output ports" -to [all_outputs]
report_group "crossings" -to [get_pins {u_packet.u_write_pointer_sync.first_stage*/D u_stream_in.u_read_pointer_sync.first_stage*/D}]

# the rest
report_group "worst overall"

close $out
close $detail
