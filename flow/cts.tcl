source flow/open.tcl
source flow/backend.tcl
source flow/clock_tree.tcl
source $::env(PNR_HOOKS)
set reports $::env(STAGE_REPORTS)
file mkdir $reports
open_modes

# clk_stream registers beside the FIFO
# Placement leaves the stream reset synchronizer beside its port on the
# south edge, 1.7 mm from the rest of the domain, and the routed branch to
# it set the domain's clock arrivals 30 ps apart. It joins the others.
set stream_cells {}
foreach pin [all_registers -clock [get_clocks clk_stream] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match RM_* [get_property $cell ref_name]]} {
        lappend stream_cells [$block findInst [get_full_name $cell]]
    }
}
set xs 0
set ys 0
foreach inst $stream_cells {
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
}
set centre_x [expr {$xs / [llength $stream_cells]}]
set centre_y [expr {$ys / [llength $stream_cells]}]
foreach inst $stream_cells {
    lassign [$inst getLocation] x y
    if {hypot($x - $centre_x, $y - $centre_y) > [um $::env(STREAM_REACH)]} {
        $inst setLocation $centre_x $centre_y
        puts "[$inst getName] moved to the clk_stream registers"
    }
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
estimate_parasitics -placement

# clock trees
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW)

# clk_stream again on its own
# Its 110 sinks sit beside the FIFO, so a tight skew costs no cells there.
clock_tree_synthesis -clk_nets clk_stream -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -max_skew $::env(CTS_STREAM_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW)

propagate_clocks
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/latency_tree.rpt

# spare flip-flops were free for the tree builder and stay out of every repair
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# early taps for the SRAM clock pins
# The tree builder ignores latency set on pins, so each macro clock pin is
# moved up its own branch to a net of the same polarity whose arrival at the
# slow corner lies in the pin's window of SRAM_LEADS ahead of the reference.
# The FIFO's write clock stays on its leaf of clk_stream: a tap there moved
# that tree's registers 11 ps apart, a third of their skew.
# A pin that SRAM_OWN_BRANCH names gets a branch of its own instead (see
# own_clock_branch).
set sram_clock_pins [sram_clock_pins]
set own_branches {}
foreach pin $sram_clock_pins {
    if {[pin_clock $pin] eq "clk_stream"} continue
    set window [lead_window $pin]
    if {![llength $window]} continue
    lassign $window low high target limit
    set own 0
    foreach pattern $::env(SRAM_OWN_BRANCH) {
        if {[string match $pattern [get_full_name $pin]]} {
            set own 1
        }
    }
    if {$own} {
        own_clock_branch $pin $low $high $target $::env(SRAM_BRANCH_BUFFER) $::env(SRAM_BRANCH_TRIES)
        lappend own_branches [get_full_name $pin]
    } else {
        hang_on_earlier_tap $pin $low $high $target $::env(SRAM_TAP_ANYWHERE)
    }
}
estimate_parasitics -placement
foreach pin $sram_clock_pins {
    set window [lead_window $pin]
    if {![llength $window] || [get_full_name $pin] in $own_branches} continue
    set limit [lindex $window 3]
    if {[clock_lead $pin] > $limit} {
        move_down_to_lead $pin $limit
    }
}

# A tap high in the tree can fall on a net that the builder drove with a
# weak buffer for its one load. Where a layout sets SRAM_TAP_MIN_DRIVE, the
# buffer that drives an SRAM clock pin is sized up to that drive, to keep
# the pin's transition under the macro's limit.
if {$::env(SRAM_TAP_MIN_DRIVE) ne ""} {
    foreach pin $sram_clock_pins {
        set driver [net_driver [[db_iterm $pin] getNet]]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive < $::env(SRAM_TAP_MIN_DRIVE)} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$::env(SRAM_TAP_MIN_DRIVE)]
            puts "[get_full_name $pin]: tap driver [$inst getName] sized from $master to sg13g2_buf_$::env(SRAM_TAP_MIN_DRIVE)"
        }
    }
}
remove_unloaded_tree_cells
estimate_parasitics -placement

# register leaves of clk_core evened out, where a layout sets a window
if {$::env(CTS_LEAF_WINDOW) ne ""} {
    even_register_leaves clk_core $::env(CTS_LEAF_WINDOW) $::env(CTS_DELAY_BUFFER) $reports/register_leaves.rpt
    propagate_clocks
    estimate_parasitics -placement
}
report_sram_leads $sram_clock_pins $reports/sram_clock_lead.rpt

# The tree is legalized and fixed where a layout asks for it (CTS_FIX_TREE),
# so that the repairs below and at routing cannot move its cells and take
# the leaves apart again.
if {$::env(CTS_FIX_TREE)} {
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    fix_clock_tree
    estimate_parasitics -placement
    lassign [leaf_spread clk_core] mean low high
    puts [format "register leaves with the tree fixed: mean %.3f, from %.3f to %.3f (%.3f)" $mean $low $high [expr {$high - $low}]]
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
propagate_clocks
estimate_parasitics -placement
report_timing_summary $reports/timing_tree.rpt

# SRAM input hold
# The SRAM clock pins get 0.06 ns of hold uncertainty over the clocks' 0.04 ns,
# and 0.05 ns more for what routing takes from these paths, less the general
# margin that repair_timing adds on top. Their delay cells go in ahead of
# setup repair, which also mends hold and would otherwise pad the pin nets,
# and dont_touch keeps them through it.
set hold_margin $::env(HOLD_MARGIN)
set sram_hold_uncertainty [expr {0.04 + 0.06 + 0.05 - $hold_margin}]
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins $sram_clock_pins]
}
set_mode func
repair_sram_hold $sram_clock_pins $hold_margin $reports/sram_hold_before_setup.rpt
keep_sram_hold_cells 1

# setup and hold repair
# Where a layout's cell count is bound, SETUP_SPEND_SLACK 1 has the setup
# repair give what slack lies beyond the margin back for area, and
# SETUP_SIZE_FIRST 1 has a first pass size cells, swap pins and rebuild
# logic without new buffers, so that buffers go only where sizing fell short.
if {$::env(SETUP_SPEND_SLACK)} {
    set_opt_config -spend_slack 1
}
if {$::env(SETUP_SIZE_FIRST)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_sram_hold $sram_clock_pins $hold_margin $reports/sram_hold.rpt
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -warn_on_max_buffer_count
keep_sram_hold_cells 0

# legal placement
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
global_connect
with_output_to_variable placement_log { check_placement -verbose }
puts $placement_log
if {[regexp -nocase {violation|overlap|unplaced|fail} $placement_log]} {
    error "placement is not legal"
}
estimate_parasitics -placement

# reports with the SDC's own uncertainty
foreach mode {func shift} {
    set_mode $mode
    unset_clock_uncertainty -hold [get_pins $sram_clock_pins]
}
set_mode func
report_timing_summary $reports/timing.rpt
report_hold_buffers $reports/hold_buffers.rpt
report_sram_leads $sram_clock_pins $reports/sram_clock_lead_final.rpt
report_clock_latency -digits 3 > $reports/latency.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold_fast.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -digits 3 > $reports/hold_shift_fast.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

# the placement estimate as parasitics, for the skew report of this stage
if {$::env(STAGE_SPEF)} {
    estimate_parasitics -placement -spef_file [file rootname $::env(STAGE_OUT)].spef
}
