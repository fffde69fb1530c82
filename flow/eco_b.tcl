set ::clock_tree_built 1
source flow/open.tcl
source flow/backend.tcl
source $::env(PNR_HOOKS)
set reports $::env(STAGE_REPORTS)
file mkdir $reports
open_modes
propagate_clocks

# sign-off parasitics of the start, each corner in its own scenes
# The constraints are read again on the extracted clock trees, where sign-off
# picks the port delays' reference register.
set parasitics [file dirname $::env(ECO_SPEF)]
foreach {scene corner} {slow slow_1p08V_125C fast fast_1p32V_m40C shift_slow slow_1p08V_125C shift_fast fast_1p32V_m40C} {
    read_spef -corner $scene $parasitics/$corner.spef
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
# The timer gives a net that case analysis holds constant no transition, but
# sign-off judges its transition all the same (revision A's scan-enable tree
# reached 1.27 ns), so transition is checked and repaired with the test
# inputs free, and they are held again for timing.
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

# revision A under the B constraints
report_timing_summary $reports/timing_before.rpt
free_test_inputs
set slew_before [slew_violations $reports/slew_before.rpt]
puts "transition and load violations before: $slew_before"
set start [cell_state]

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
foreach {layer adjustment} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# repairs
# every cell of revision A keeps its size, so the repairs add buffers only.
# An upsized cell that no longer fits its site has to move, and revision B
# moves no cell of A.
remove_fillers
set start_cells [get_cells *]
set_dont_touch $start_cells
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
hold_test_inputs
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
unset_dont_touch $start_cells

# only new cells move
# The repairs can nudge a cell of revision A next to a buffer they insert,
# so each is put back on its own site before the new cells are legalized.
set locked {}
set restored 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set name [$inst getName]
    if {[dict exists $start $name]} {
        lassign [lindex [dict get $start $name] 1] x y
        if {[list $x $y] ne [$inst getLocation]} {
            $inst setLocation $x $y
            incr restored
        }
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[$inst getPlacementStatus] in {LOCKED FIRM}} {
        $inst setPlacementStatus PLACED
    }
}
puts "cells of revision A put back on their sites: $restored"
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
foreach removed [dict keys $start] {
    if {[$block findInst $removed] eq "NULL"} {
        puts "removed: $removed"
    }
}
puts "cells added $added, resized $resized, moved $moved; nets touched [dict size $touched]"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# incremental global route
file delete $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
# A few full gcell edges around the patch are left to the detailed router,
# which must end with no violation; more than that is real congestion.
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
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold_fast.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -digits 3 > $reports/hold_shift_fast.rpt
