set ::clock_tree_built 1
source flow/open.tcl
source flow/backend.tcl
source $::env(PNR_HOOKS)
set reports $::env(STAGE_REPORTS)
file mkdir $reports
open_modes
propagate_clocks

# the routing stage's parasitics, each corner in its own scenes
set routed [file rootname $::env(STAGE_IN)]
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
    read_spef -corner $scene ${routed}_$corner.spef
}
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
propagate_clocks

proc slew_violations {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set in [open $file]
    set text [read $in]
    close $in
    regexp -all -line {VIOLATED} $text
}

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $state
}

# test inputs
# Transition is judged with the test inputs free, as sign-off judges it,
# and they are held again for timing.
set test_inputs {test_mode scan_en}
set test_values {func 0 shift 1}
proc free_test_inputs {} {
    foreach {mode value} $::test_values {
        set_mode $mode
        unset_case_analysis [get_ports $::test_inputs]
    }
    set_mode func
}
proc hold_test_inputs {} {
    foreach {mode value} $::test_values {
        set_mode $mode
        set_case_analysis $value [get_ports $::test_inputs]
    }
    set_mode func
}

report_timing_summary $reports/timing_before.rpt
free_test_inputs
set slew_before [slew_violations $reports/slew_before.rpt]
hold_test_inputs
puts "transition and load violations before: $slew_before"
set start [cell_state]

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
foreach {layer adjustment} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# the tree cells of a leaf's branch, from its driver up, through clock gates
proc branch_cells {net levels} {
    set cells {}
    while {[llength $cells] < $levels} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[tree_cell $inst]} {
            lappend cells $inst
            set net [[input_iterm $inst] getNet]
        } elseif {[gate_clock_pin $inst] ne ""} {
            set net [[gate_clock_pin $inst] getNet]
        } else {
            break
        }
    }
    return $cells
}

# register leaves by the size of their drivers
# Only drivers change size, so every wire stays as routed and the extracted
# parasitics hold while the arrivals are weighed. Each round takes the
# earliest and the latest leaves and tries the cells of their branches from
# the driver up (ECO_LEAF_LEVELS), and a size stays where it shrinks the
# spread of all leaves, or brings the leaf 2 ps nearer the mean without
# widening the spread.
set out [open $reports/register_leaves.rpt w]
lassign [leaf_spread clk_core] mean low high
puts $out [format "before: mean %.3f, leaves from %.3f to %.3f (%.3f)" $mean $low $high [expr {$high - $low}]]
set resized_leaves 0
for {set round 1} {$round <= $::env(ECO_LEAF_ROUNDS)} {incr round} {
    set changed 0
    lassign [leaf_spread clk_core] mean low high
    foreach leaf [register_leaves clk_core] {
        lassign $leaf name arrival registers
        if {$arrival > $low + 0.001 && $arrival < $high - 0.001} continue
        set step [expr {$arrival >= $high - 0.001 ? 1 : -1}]
        foreach driver [branch_cells [$block findNet $name] $::env(ECO_LEAF_LEVELS)] {
            set original [$driver getMaster]
            lassign [leaf_spread clk_core] - low high
            set spread [expr {$high - $low}]
            set kept 0
            while 1 {
                set master [tree_cell_size $driver $step]
                if {$master eq ""} break
                $driver swapMaster $master
                lassign [leaf_spread clk_core] - new_low new_high
                set now [leaf_arrival clk_core $name]
                if {$new_high - $new_low < $spread - 0.002 ||
                    ($new_high - $new_low <= $spread && abs($now - $mean) < abs($arrival - $mean) - 0.002)} {
                    set kept 1
                    puts $out [format "%-36s %7.3f -> %7.3f %3d  %s %s" $name $arrival $now $registers \
                        [$driver getName] [$master getName]]
                    break
                }
            }
            if {$kept} {
                incr changed
                incr resized_leaves
                break
            }
            $driver swapMaster $original
        }
        lassign [leaf_spread clk_core] mean low high
    }
    if {!$changed} break
}
lassign [leaf_spread clk_core] mean low high
puts $out [format "after: %d branch cells resized; mean %.3f, leaves from %.3f to %.3f (%.3f)" \
    $resized_leaves $mean $low $high [expr {$high - $low}]]
close $out
puts "register leaves: $resized_leaves branch cells resized, spread now [format %.3f [expr {$high - $low}]]"

# tie cells far from their macro pins
# The tie nets of the SRAMs' constant pins are kept whole, so repair does not
# touch them. A group that the placement split at a macro boundary leaves its
# first macro's pins on the tie that global placement put between the two
# macros, up to 0.7 mm away. Where a layout sets ECO_TIE_REACH (um), a tie
# farther than that from the box of its pins, all on one macro, gives way to
# a new tie on the same net, 12 um outside the macro edge nearest the pins,
# beyond the halo; legalization places it and the router joins it again.
if {[info exists ::env(ECO_TIE_REACH)] && $::env(ECO_TIE_REACH) ne ""} {
    set reach [um $::env(ECO_TIE_REACH)]
    set gap [um 12]
    set far_ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} continue
        set macro ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![[$load getMaster] isBlock] || ($macro ne "" && [$load getName] ne [$macro getName])} {
                set macro ""
                break
            }
            set macro $load
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {$macro eq ""} continue
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        lassign [$inst getLocation] tx ty
        set distance [expr {max($x0 - $tx, 0, $tx - $x1) + max($y0 - $ty, 0, $ty - $y1)}]
        if {$distance <= $reach} continue
        lappend far_ties [list $inst $output $net $macro [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $distance]
    }
    set report [open $reports/tie_cells.rpt w]
    foreach entry $far_ties {
        lassign $entry inst output net macro cx cy distance
        set master [$inst getMaster]
        set box [$macro getBBox]
        set sides [list [expr {$cy - [$box yMin]}] south [expr {[$box yMax] - $cy}] north \
                        [expr {$cx - [$box xMin]}] west [expr {[$box xMax] - $cx}] east]
        set side [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
        switch $side {
            south { set x $cx; set y [expr {[$box yMin] - $gap - [$master getHeight]}] }
            north { set x $cx; set y [expr {[$box yMax] + $gap}] }
            west  { set x [expr {[$box xMin] - $gap - [$master getWidth]}]; set y $cy }
            east  { set x [expr {[$box xMax] + $gap}]; set y $cy }
        }
        set name [$inst getName]
        set pin [[$output getMTerm] getName]
        $net setDoNotTouch 0
        $output disconnect
        odb::dbInst_destroy $inst
        set tie [odb::dbInst_create $block $master ${name}_near]
        [$tie findITerm $pin] connect $net
        $tie setLocation [expr {max($x, 0)}] [expr {max($y, 0)}]
        $tie setPlacementStatus PLACED
        $net setDoNotTouch 1
        puts $report [format "%-24s %-24s %7.1f um from %s, now %s of it" [$net getName] ${name}_near \
            [expr {$distance / double([um 1])}] [$macro getName] $side]
    }
    close $report
    puts "tie cells farther than $::env(ECO_TIE_REACH) um from their macro pins, replaced beside them: [llength $far_ties]"
}

# input ports whose own net no repair buffers (ECO_PORT_BUFFERS, empty for
# none): repair_design leaves a net that a port drives, and the flow's port
# buffering skips ports under case analysis, such as scan_en, so a tree
# buffer placed far from its port keeps the port's slow edge. Each port
# named gets a buffer (ECO_PORT_BUFFER_CELL) halfway between its pin and
# the farthest load of its net, which then drives the whole net, so that
# neither half is longer than half the run; legalization places it with
# the other new cells.
if {[info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS) ne ""} {
    set core [$block getCoreArea]
    foreach port $::env(ECO_PORT_BUFFERS) {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "ECO_PORT_BUFFERS: no port $port with a net"
        }
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        set x $px
        set y $py
        foreach iterm [[$bterm getNet] getITerms] {
            lassign [[$iterm getInst] getLocation] lx ly
            set reach [expr {abs($lx - $px) + abs($ly - $py)}]
            if {$reach > $far} {
                set far $reach
                set x [expr {($px + $lx) / 2}]
                set y [expr {($py + $ly) / 2}]
            }
        }
        set inside [um 10]
        set x [expr {min(max($x, [$core xMin] + $inside), [$core xMax] - $inside)}]
        set y [expr {min(max($y, [$core yMin] + $inside), [$core yMax] - $inside)}]
        # the port's net is kept whole by the flow; it stays so, now with the
        # buffer as its one load
        set net [$bterm getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name ${port}_port_buffer]
        $net setDoNotTouch $kept
        puts "port $port: buffer [get_full_name $buffer] at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um"
    }
}

# what violations remain
free_test_inputs
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
hold_test_inputs
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
# a layout may ask the last repair for setup slack in hand (ECO_SETUP_MARGIN)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_timing -setup -setup_margin $setup_margin

# only changed cells move
set locked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [$master getName]} {
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[$inst getPlacementStatus] in {LOCKED FIRM}} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus [lindex [dict get $start [$inst getName]] 2]
}

# touched nets lose their wires
set touched {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr added
    } else {
        lassign [dict get $start $name] was location
        if {$was ne [$master getName]} {
            incr resized
        } elseif {$location ne [$inst getLocation]} {
            incr moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set removed 0
foreach name [dict keys $start] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set summary "cells added $added, resized $resized, moved $moved, removed $removed; nets touched [dict size $touched]"
puts $summary
set report [open $reports/eco_cells.rpt w]
puts $report $summary
close $report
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
puts "global routing of the ECO left $overflow congested gcell edges, see $reports/congestion.rpt"
if {$overflow > $::env(ECO_MAX_CONGESTED_EDGES)} {
    exit 1
}

# detailed route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 2} {incr round} {
    puts "antenna violations after detailed route: $antennas, repair round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set antennas [check_antennas -report_file $reports/antenna.rpt]
}
set violations [drc_count $reports/drc.rpt]
puts "detailed route violations: $violations"
puts "antenna violations: $antennas"
if {$violations > 0 || $antennas > 0} {
    error "$violations routing and $antennas antenna violations remain"
}

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
with_output_to_variable placement_log { check_placement -verbose }
puts $placement_log
if {[regexp -nocase {violation|overlap|unplaced|fail} $placement_log]} {
    error "placement is not legal"
}
check_supplies

set out $::env(STAGE_OUT)
write_db $out.odb
write_def $out.def
write_verilog $out.v

# routed timing at sign-off's corners, every capacitance scaled, and the
# constraints read again on the extracted trees, as the routing stage does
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
free_test_inputs
set slew_after [slew_violations $reports/slew.rpt]
hold_test_inputs
puts "transition and load violations after: $slew_after"
report_hold_buffers $reports/hold_buffers.rpt
report_design_area > $reports/area.rpt
lassign [leaf_spread clk_core] mean low high
puts [format "register leaves after routing: mean %.3f, from %.3f to %.3f (%.3f)" $mean $low $high [expr {$high - $low}]]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold_fast.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -digits 3 > $reports/hold_shift_fast.rpt
