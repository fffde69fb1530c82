set ::clock_tree_built 1
source flow/open.tcl
source flow/backend.tcl
source $::env(PNR_HOOKS)
set reports $::env(STAGE_REPORTS)
file mkdir $reports
open_modes
propagate_clocks

# revision A's timing, with its sign-off parasitics, each corner in its own
# scenes, and the constraints read again on the extracted trees
foreach {scene corner} {slow slow_1p08V_125C fast fast_1p32V_m40C shift_slow slow_1p08V_125C shift_fast fast_1p32V_m40C} {
    read_spef -corner $scene $::env(A_PARASITICS)/$corner.spef
}
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
propagate_clocks
report_timing_summary $reports/timing_before.rpt

# the paths that the change is made for, before and after it
proc watch {when} {
    if {$::env(WINDOW_NET) ne ""} {
        report_checks -path_delay max -scenes slow -through [get_nets $::env(WINDOW_NET)] -digits 3 \
            -fields {slew capacitance fanout} > $::reports/window_loop_$when.rpt
    }
    if {$::env(WATCH_PINS) ne ""} {
        set report $::reports/pins_$when.rpt
        file delete $report
        foreach pin $::env(WATCH_PINS) {
            foreach {scene kind} {slow max fast min} {
                report_checks -path_delay $kind -scenes $scene -to [get_pins $pin] -digits 3 \
                    -fields {slew capacitance fanout} >> $report
            }
        }
    }
}
watch before

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set start [cell_state]

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
foreach {layer adjustment} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the change list
# Only connections change: no cell is added, removed, resized or moved, and
# every touched net loses its wires for the router.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}
# dont_touch kept the spares and their tie nets from every repair of
# revision A; it is lifted for the cells and nets that the list names, and
# set again on them once they are joined
set held {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}
proc change_iterm {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "change list: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change list: $name has no pin $pin"
    }
    release $inst
    if {[$iterm getNet] ne "NULL"} {
        release [$iterm getNet]
    }
    return $iterm
}

global_route -start_incremental
set in [open $::env(CHANGE_LIST)]
set cuts 0
set joins 0
set new_nets 0
foreach line [split [read $in] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        cut {
            lassign $words - name pin
            set iterm [change_iterm $name $pin]
            touch [$iterm getNet]
            $iterm disconnect
            incr cuts
        }
        join {
            lassign $words - net_name name pin
            set iterm [change_iterm $name $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "change list: $name/$pin is still on [[$iterm getNet] getName]; cut it first"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                incr new_nets
            }
            $iterm connect $net
            touch $net
            incr joins
        }
        default {
            error "change list: cannot read '$line'"
        }
    }
}
close $in
foreach object $held {
    $object setDoNotTouch 1
}
puts "change list: $cuts pins cut, $joins joined, $new_nets new nets, [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# incremental global route
file delete $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set overflow [congested_edges $reports/congestion.rpt]
puts "global routing of the change left $overflow congested gcell edges, see $reports/congestion.rpt"
if {$overflow > $::env(ECO_MAX_CONGESTED_EDGES)} {
    exit 1
}

# detailed route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# antennas
# A1 adds no diode cell. A net over the ratio gets an open spare diode of
# its nearest group, and is routed again.
proc antenna_nets {file} {
    set nets {}
    if {![file exists $file]} {
        return $nets
    }
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*Net:\s*(\S+)} $line -> name] || [regexp {^\s*Net\s+(\S+)} $line -> name]} {
            dict set nets $name 1
        }
    }
    close $in
    dict keys $nets
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
set diodes {}
for {set round 1} {$antennas > 0 && $round <= 2} {incr round} {
    puts "antenna violations after detailed route: $antennas, spare diodes round $round"
    set names [antenna_nets $reports/antenna.rpt]
    if {[llength $names] == 0} {
        error "antenna report names no net"
    }
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        set driver [net_driver $net]
        lassign [[$driver getInst] getLocation] x y
        set best ""
        set best_distance 1e12
        foreach inst [$block getInsts] {
            if {![string match spare_*_antennanp [$inst getName]] || $inst in $diodes} continue
            if {[[$inst findITerm A] getNet] ne "NULL"} continue
            lassign [$inst getLocation] ix iy
            set d [expr {hypot($ix - $x, $iy - $y)}]
            if {$d < $best_distance} {
                set best $inst
                set best_distance $d
            }
        }
        if {$best eq ""} {
            error "no open spare diode is left for $name"
        }
        lappend diodes $best
        [$best findITerm A] connect $net
        puts "spare diode [$best getName] on $name"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set antennas [check_antennas -report_file $reports/antenna.rpt]
}
set violations [drc_count $reports/drc.rpt]
puts "detailed route violations: $violations"
puts "antenna violations: $antennas"
if {$violations > 0 || $antennas > 0} {
    error "$violations routing and $antennas antenna violations remain"
}

# the base layers are revision A's
set added 0
set removed 0
set resized 0
set moved 0
set final [cell_state]
dict for {name now} $final {
    if {![dict exists $start $name]} {
        incr added
        puts "added: $name"
        continue
    }
    lassign [dict get $start $name] master location orient
    lassign $now now_master now_location now_orient
    if {$master ne $now_master} {
        incr resized
        puts "resized: $name"
    } elseif {$location ne $now_location || $orient ne $now_orient} {
        incr moved
        puts "moved: $name"
    }
}
dict for {name was} $start {
    if {![dict exists $final $name]} {
        incr removed
        puts "removed: $name"
    }
}
set report [open $reports/frozen.rpt w]
puts $report "cells added $added, removed $removed, resized $resized, moved $moved"
puts $report "nets routed again [dict size $touched]: [lsort [dict keys $touched]]"
close $report
puts "cells added $added, removed $removed, resized $resized, moved $moved; nets routed again [dict size $touched]"
if {$added || $removed || $resized || $moved} {
    error "the change touched the base layers"
}
global_connect
check_supplies

set out $::env(STAGE_OUT)
write_db $out.odb
write_def $out.def
write_verilog $out.v

# routed timing at sign-off's corners, as the routing stage reads it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec python3 flow/spef_corner.py $out.spef ${out}_$corner.spef $scale
}
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
    read_spef -corner $scene ${out}_$corner.spef
}
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
propagate_clocks
report_timing_summary $reports/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold_fast.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -digits 3 > $reports/hold_shift_fast.rpt

# every path through a net of the change, worst setup and hold
set paths [open $reports/change_paths.rpt w]
puts $paths [format "%-44s %10s %10s %10s %10s" net setup_slow hold_fast setup_shift hold_shift]
dict for {name net} $touched {
    set row [list $name]
    foreach {scene kind} {slow max fast min shift_slow max shift_fast min} {
        set found [find_timing_paths -path_delay $kind -scenes $scene -through [get_nets $name] -group_path_count 1]
        lappend row [expr {[llength $found] ? [format %.3f [get_property [lindex $found 0] slack]] : "-"}]
    }
    puts $paths [format "%-44s %10s %10s %10s %10s" {*}$row]
}
close $paths
watch after
