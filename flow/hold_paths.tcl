# sign-off's worst hold ends of one mode and corner: {slack pin startpoint}
proc signoff_ends {mode corner count} {
    set file $::env(COMPARE_SIGNOFF)/timing/$mode/$corner/sta.tsv
    if {![file readable $file]} {
        error "no sign-off timing at $file"
    }
    set ends {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lrange $fields 0 2] ne {slack min hold}} continue
        if {[llength $fields] != 7} {
            error "$file: cannot read the slack line: $line"
        }
        lappend ends [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 6]]
    }
    close $in
    if {![llength $ends]} {
        error "$file holds no hold slack"
    }
    lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]
}

# One hold path by its report lines: the launch and capture clock latency,
# the data delay behind the launch, the pessimism removed, the library's
# check and the slack.
proc hold_path {pin args} {
    set file $::env(COMPARE_REPORT).path
    file mkdir [file dirname $file]
    report_checks -path_delay min {*}$args -to [get_pins $pin] -format full -digits 4 > $file
    set in [open $file]
    set text [read $in]
    close $in
    file delete $file
    set latency {}
    set parts {crpr 0.0}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
            lappend latency $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set parts crpr $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (hold|removal) time} $line -> delay]} {
            dict set parts check $delay
        } elseif {[regexp {^\s*([0-9.]+)\s+data arrival time} $line -> time] && ![dict exists $parts arrival]} {
            dict set parts arrival $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            dict set parts slack $slack
        } elseif {[regexp {^Startpoint: (\S+)} $line -> start]} {
            dict set parts start $start
        }
    }
    foreach key {slack arrival check start} {
        if {![dict exists $parts $key]} {
            puts $text
            error "no $key in the hold report of $pin $args"
        }
    }
    # A port's input delay counts from its reference pin, whose latency is
    # the one given.
    if {[llength $latency] != 2} {
        puts $text
        error "hold report of $pin $args has [llength $latency] clock latencies"
    }
    lassign $latency launch capture
    dict set parts launch $launch
    dict set parts capture $capture
    dict set parts data [expr {[dict get $parts arrival] - $launch}]
    return $parts
}

proc table_head {} {
    format "%-10s %-54s %8s %8s %7s %7s %7s %7s %7s %7s" \
        scene endpoint signoff slack gap launch data capture crpr check
}

proc table_line {scene pin reference parts} {
    set slack [dict get $parts slack]
    format "%-10s %-54s %8.4f %8.4f %7.4f %7.4f %7.4f %7.4f %7.4f %7.4f" \
        $scene $pin $reference $slack [expr {$slack - $reference}] \
        [dict get $parts launch] [dict get $parts data] [dict get $parts capture] \
        [dict get $parts crpr] [dict get $parts check]
}

proc same_start {scene pin parts start} {
    set found [string map {\\ {}} [dict get $parts start]]
    if {![string equal -length [string length $found] $found $start]} {
        puts "note: $pin in scene $scene starts at $found, sign-off's at $start"
    }
}

proc write_table {lines header} {
    set report $::env(COMPARE_REPORT)
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out [join $header \n]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}
