set ::clock_tree_built 1
source flow/open.tcl
source flow/backend.tcl
source flow/clock_tree.tcl
source $::env(PNR_HOOKS)
set reports $::env(STAGE_REPORTS)
file mkdir $reports
open_modes
propagate_clocks

# routing layers
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
foreach {layer adjustment} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# tree cells across a macro from their driver change places in pairs
# (ROUTE_MACRO_SWAP; clock_tree.tcl gives the reason)
if {$::env(ROUTE_MACRO_SWAP)} {
    swap_macro_crossings
    propagate_clocks
}

# global route
# The router accepts overflow against the adjusted capacity when real
# tracks are left, and writes the congestion report only then, so more
# entries in it than ROUTE_MAX_CONGESTED_EDGES stop the stage.
file delete $reports/congestion.rpt
if {[catch {global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt -verbose} message]} {
    puts "global routing failed: $message"
    exit 1
}
set overflow [congested_edges $reports/congestion.rpt]
puts "global routing left $overflow congested gcell edges"
if {$overflow > $::env(ROUTE_MAX_CONGESTED_EDGES)} {
    puts "global routing left $overflow congested gcell edges, see $reports/congestion.rpt"
    exit 1
}
estimate_parasitics -global_routing

# The register leaves of clk_core are evened out again on the global
# route's parasitics, which see the clock nets' ways round the macros
# (ROUTE_LEAF_ROUNDS). Only tree cells change size, so the routes hold while
# the arrivals are weighed; the resized cells are legalized below.
set resized_tree_cells {}
if {$::env(ROUTE_LEAF_ROUNDS) > 0} {
    set resized_tree_cells [resize_register_leaves clk_core $::env(ROUTE_LEAF_ROUNDS) $::env(ROUTE_LEAF_LEVELS) \
        $reports/register_leaves_global_route.rpt]
}

# electrical repair on the global-route wires
# The placement estimate left a program bank's read-data net over the SRAM
# output's 64 fF limit once routed, so the limits are repaired again here,
# with a margin for what detailed routing adds.
# The timer gives a net that case analysis holds constant no transition,
# but sign-off judges its transition all the same: the stream reset
# synchronizer, moved to its domain before the tree, left its scan_en
# buffer 1.7 mm away at 2.9 ns, so the repair sees the test inputs free.
global_route -start_incremental
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
}
set_mode func
repair_design -cap_margin $::env(ROUTE_CAP_MARGIN) -slew_margin $::env(ROUTE_SLEW_MARGIN)
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {test_mode scan_en}]
}
set_mode func
foreach inst $resized_tree_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
foreach inst $resized_tree_cells {
    $inst setPlacementStatus FIRM
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set overflow [congested_edges $reports/congestion.rpt]
puts "global routing after repair left $overflow congested gcell edges"
if {$overflow > $::env(ROUTE_MAX_CONGESTED_EDGES)} {
    puts "global routing after repair left $overflow congested gcell edges, see $reports/congestion.rpt"
    exit 1
}
estimate_parasitics -global_routing
report_timing_summary $reports/timing_global_route.rpt

# the global route's parasitics and database, for the skew report of this step
if {$::env(STAGE_SPEF)} {
    lassign [leaf_spread clk_core] mean low high
    puts [format "register leaves on the global route after repair: mean %.3f, from %.3f to %.3f (%.3f)" $mean $low $high [expr {$high - $low}]]
    write_db $reports/global_route.odb
    estimate_parasitics -global_routing -spef_file $reports/global_route.spef
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
check_antennas -report_file $reports/antenna_global_route.rpt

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

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
with_output_to_variable placement_log { check_placement -verbose }
puts $placement_log
if {[regexp -nocase {violation|overlap|unplaced|fail} $placement_log]} {
    error "placement is not legal"
}
check_supplies

# routed views, written before extraction
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

# routed timing at sign-off's corners
# The kit's rules are nominal. Sign-off times the slow and fast corners with
# the grounded capacitance times 1.12 and 0.88, so the extraction is written
# and read back so scaled for each scene.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(STAGE_OUT)]
write_spef $spef.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec python3 flow/spef_corner.py $spef.spef ${spef}_$corner.spef $scale
}
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
    read_spef -corner $scene ${spef}_$corner.spef
}
# The port delays count from the register nearest the clock's mean arrival,
# which the constraints pick when they are read, so they are read again on
# the extracted clock trees, as sign-off reads them.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
propagate_clocks
report_timing_summary $reports/timing.rpt
report_hold_buffers $reports/hold_buffers.rpt
report_design_area > $reports/area.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold_fast.rpt

if {$violations > 0 || $antennas > 0} {
    error "$violations routing and $antennas antenna violations remain"
}
