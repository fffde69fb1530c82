# modes and scenes
# The first mode named replaces the default one and drops what open.tcl
# read into it, so the functional constraints are read again as mode func.
proc open_modes {} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB) $::env(MACRO_FAST_LIBS)]
    set_mode func
}

proc propagate_clocks {} {
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# timing figures
proc scene_slack {scene kind} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    list $worst $total $failing
}

proc report_timing_summary {file} {
    set out [open $file w]
    puts $out [format "%-10s %-5s %8s %10s %8s" scene check wns tns failing]
    foreach scene {slow fast shift_slow shift_fast} {
        foreach kind {max min} {
            lassign [scene_slack $scene $kind] worst total failing
            set check [expr {$kind eq "max" ? "setup" : "hold"}]
            set line [format "%-10s %-5s %8.3f %10.3f %8d" $scene $check $worst $total $failing]
            puts $line
            puts $out $line
        }
    }
    close $out
}

# clock tree walking
proc tree_cell {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc sta_pin {iterm} {
    get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
}

proc db_iterm {pin} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    $inst findITerm [get_property $pin name]
}

# clock arrival at the slow corner, late
proc net_arrival {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0.0
    }
    get_property [sta_pin $driver] arrival_max_rise
}

proc register_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match *gcp* [get_property $cell ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} {
        error "no registers on clock $clock"
    }
    expr {$total / $count}
}

proc pin_clock {pin} {
    lindex [lsort -unique [get_name [get_property $pin clocks]]] 0
}

# the arrival that a macro clock pin leads: the mean of its whole clock, or
# with LEAD_REFERENCE capture that of the registers its read data reach
proc capture_mean_arrival {pin} {
    set cell [get_cells -of_objects $pin]
    set clock [pin_clock $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set total 0.0
    set count 0
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        set register [get_cells -of_objects $end]
        if {[get_property $register is_macro]} continue
        foreach clock_pin [get_pins -of_objects $register -filter "is_register_clock"] {
            if {[pin_clock $clock_pin] ne $clock} continue
            set arrival [get_property $clock_pin arrival_max_rise]
            if {$arrival eq "" || abs($arrival) > 1e6} continue
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        return [register_mean_arrival [pin_clock $pin]]
    }
    expr {$total / $count}
}

proc lead_reference {pin} {
    if {[info exists ::env(LEAD_REFERENCE)] && $::env(LEAD_REFERENCE) eq "capture"} {
        return [capture_mean_arrival $pin]
    }
    register_mean_arrival [pin_clock $pin]
}

proc clock_lead {pin} {
    expr {[lead_reference $pin] - [get_property $pin arrival_max_rise]}
}

# the lead window of a macro clock pin: the first SRAM_LEADS entry whose
# pattern matches, as {low high target limit}, or none
proc lead_window {pin} {
    set name [get_full_name $pin]
    foreach {pattern low high target limit} $::env(SRAM_LEADS) {
        if {[string match $pattern $name]} {
            if {$low eq "none"} {
                return {}
            }
            return [list $low $high $target $limit]
        }
    }
    return {}
}

# SRAM clock pins
proc sram_clock_pins {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin clocks] ne ""} {
                lappend found $pin
            }
        }
    }
    if {![llength $found]} {
        error "no SRAM clock pin carries a clock"
    }
    return $found
}

# Nets up the pin's own branch that keep its polarity, each with the lead
# that the pin would get there.
proc tap_candidates {pin} {
    set iterm [db_iterm $pin]
    set mean [lead_reference $pin]
    set net [$iterm getNet]
    set candidates {}
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![tree_cell [$driver getInst]]} break
        set net [[input_iterm [$driver getInst]] getNet]
        set arrival [net_arrival $net]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        lappend candidates [list $net [expr {$mean - $arrival}]]
    }
    return $candidates
}

# the clock gate whose branch a clock net lies on, or the tree's root
proc gating_domain {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return root
        }
        set inst [$driver getInst]
        if {![tree_cell $inst]} {
            return [$inst getName]
        }
        set net [[input_iterm $inst] getNet]
    }
}

# the nearest net of a clock's tree to an instance pin, behind the same
# clock gates as the pin's own net, whose arrival lies between early and
# late and which has a load free, as {net arrival}
proc nearest_clock_net {clock iterm early late} {
    set domain [gating_domain [$iterm getNet]]
    set box [$iterm getBBox]
    set px [$box xCenter]
    set py [$box yCenter]
    set best ""
    set best_distance ""
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        if {$net eq [$iterm getNet]} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![tree_cell [$driver getInst]] || [net_loads $net] >= 8} continue
        if {$clock ni [get_name [get_property [sta_pin $driver] clocks]]} continue
        set arrival [net_arrival $net]
        if {$arrival eq "" || abs($arrival) > 1e6 || $arrival < $early || $arrival > $late} continue
        if {[gating_domain $net] ne $domain} continue
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xCenter] - $px) + abs([$box yCenter] - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $net $arrival]
            set best_distance $distance
        }
    }
    return $best
}

# the nearest net of the pin's clock tree, outside its own branch, whose
# lead lies in the window and which has a load free
proc nearest_tap {pin low high} {
    set reference [lead_reference $pin]
    set found [nearest_clock_net [pin_clock $pin] [db_iterm $pin] [expr {$reference - $high}] [expr {$reference - $low}]]
    if {$found eq ""} {
        return ""
    }
    lassign $found net arrival
    list $net [expr {$reference - $arrival}]
}

# Where the pin's own branch has no net in the window with a load free, and
# anywhere is set, the nearest such net of the same tree is taken.
proc hang_on_earlier_tap {pin low high target {anywhere 0}} {
    set iterm [db_iterm $pin]
    set best ""
    foreach candidate [tap_candidates $pin] {
        lassign $candidate net lead
        if {$lead < $low || $lead > $high || [net_loads $net] >= 8} continue
        if {$best eq "" || abs($lead - $target) < abs([lindex $best 1] - $target)} {
            set best $candidate
        }
    }
    if {$best eq "" && $anywhere} {
        set best [nearest_tap $pin $low $high]
    }
    set ::sram_leaf([get_full_name $pin]) [[$iterm getNet] getName]
    if {$best eq ""} {
        puts "no earlier tap for [get_full_name $pin]: it stays on its leaf"
        return
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    puts [format "%s hangs on %s, %.3f ns ahead" [get_full_name $pin] [[lindex $best 0] getName] [lindex $best 1]]
}

# back down the branch when the measured lead is over the limit
proc move_down_to_lead {pin limit} {
    set iterm [db_iterm $pin]
    set leaf [$::block findNet $::sram_leaf([get_full_name $pin])]
    set lead [clock_lead $pin]
    set best ""
    set net $leaf
    while {$net ne [$iterm getNet]} {
        set arrival [net_arrival $net]
        set estimate [expr {[lead_reference $pin] - $arrival}]
        if {$estimate < $limit - 0.05 && $estimate > 0 && [net_loads $net] < 8 && $best eq ""} {
            set best $net
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![tree_cell [$driver getInst]]} break
        set net [[input_iterm [$driver getInst]] getNet]
    }
    if {$best eq ""} {
        set best $leaf
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "%s was %.3f ns ahead, moved to %s" [get_full_name $pin] $lead [$best getName]]
}

# Tree cells whose only load was a moved pin go.
proc remove_unloaded_tree_cells {} {
    set removed 0
    foreach pin [array names ::sram_leaf] {
        set net [$::block findNet $::sram_leaf($pin)]
        while {$net ne "NULL" && [net_loads $net] == 0} {
            set driver [net_driver $net]
            if {$driver eq "" || ![tree_cell [$driver getInst]]} break
            set inst [$driver getInst]
            set up [[input_iterm $inst] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $up
        }
    }
    puts "removed $removed unloaded tree cells"
}

proc report_sram_leads {pins file} {
    set out [open $file w]
    puts $out [format "%-48s %-10s %8s %8s %8s" pin clock arrival mean lead]
    foreach pin $pins {
        set clock [pin_clock $pin]
        set mean [lead_reference $pin]
        set arrival [get_property $pin arrival_max_rise]
        set line [format "%-48s %-10s %8.3f %8.3f %8.3f" [get_full_name $pin] $clock $arrival $mean [expr {$mean - $arrival}]]
        puts $line
        puts $out $line
    }
    close $out
}

# SRAM input hold
# Delay goes in front of the cell input on the hold path that lies nearest the
# SRAM and still has setup slack to spare, so the long branches into an
# address net keep their time. Ends with no such branch are left to
# repair_timing.
proc sram_input_pins {clock_pins} {
    set found {}
    foreach clock_pin $clock_pins {
        set cell [get_cells -of_objects $clock_pin]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} continue
            set slack [get_property $pin slack_min]
            if {$slack eq "" || abs($slack) > 1e6} continue
            lappend found $pin
        }
    }
    lsort -unique $found
}

proc delay_cell {need} {
    if {$need > 0.15} {
        return sg13g2_dlygate4sd3_1
    } elseif {$need > 0.08} {
        return sg13g2_dlygate4sd2_1
    }
    return sg13g2_dlygate4sd1_1
}

proc repair_sram_hold {clock_pins margin file} {
    set out [open $file w]
    puts $out [format "%-52s %8s %8s %5s  %s" endpoint before after cells branch]
    set added 0
    set left 0
    foreach pin [sram_input_pins $clock_pins] {
        set before [get_property $pin slack_min]
        if {$before >= $margin} continue
        set cells 0
        set branch ""
        for {set round 0} {$round < 6} {incr round} {
            set slack [get_property $pin slack_min]
            if {$slack >= $margin} break
            set need [expr {$margin - $slack}]
            set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -sort_by_slack] 0]
            set target ""
            set points [lrange [get_property $path points] 1 end]
            foreach point [lreverse $points] {
                set candidate [get_property $point pin]
                if {[get_full_name $candidate] eq [get_full_name $pin]} continue
                if {[get_property $candidate direction] ne "input"} continue
                if {[get_property $candidate is_port]} continue
                if {[get_property $candidate slack_max] > $need + 0.3} {
                    set target $candidate
                    break
                }
            }
            if {$target eq ""} break
            set branch [get_full_name $target]
            insert_buffer -buffer_cell [delay_cell $need] -load_pins $target -buffer_name hold_sram -net_name hold_sram
            incr cells
        }
        set after [get_property $pin slack_min]
        if {$after < $margin} {
            incr left
        }
        incr added $cells
        puts $out [format "%-52s %8.3f %8.3f %5d  %s" [get_full_name $pin] $before $after $cells $branch]
    }
    puts $out "added $added delay cells, $left ends left to repair_timing"
    puts "SRAM input hold: added $added delay cells, $left ends left to repair_timing"
    close $out
}

proc keep_sram_hold_cells {keep} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[string match hold_sram* [$inst getName]]} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    if {![llength $cells]} return
    if {$keep} {
        set_dont_touch $cells
    } else {
        unset_dont_touch $cells
    }
}

# hold buffers against cell area
proc hold_buffer {inst} {
    regexp {^hold(_sram)?[0-9_]*$} [$inst getName]
}

proc report_hold_buffers {file} {
    set dbu [$::block getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    set count 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[hold_buffer $inst]} {
            set hold_area [expr {$hold_area + $area}]
            incr count
        }
    }
    set line [format "hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f %%)" \
        $count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
    puts $line
    set out [open $file w]
    puts $out $line
    close $out
}

# router markers
proc drc_count {file} {
    if {![file exists $file]} {
        error "no router report at $file"
    }
    set in [open $file]
    set text [read $in]
    close $in
    set count [regexp -all -line -nocase {^\s*violation\s*type} $text]
    if {!$count && [string trim $text] ne ""} {
        error "router report $file has markers in a form that is not read here"
    }
    return $count
}

proc congested_edges {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set text [read $in]
    close $in
    set count [regexp -all -line {^violation type: .*congestion} $text]
    if {!$count && [string trim $text] ne ""} {
        error "congestion report $file is in a form that is not read here"
    }
    return $count
}

# register leaves
# The registers of a clock grouped by the net at their clock pins, with the
# mean late arrival at the slow corner and the cell that drives the net.
proc register_leaves {clock} {
    set leaves [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set iterm [db_iterm $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        if {[string match *gcp* [[[$iterm getInst] getMaster] getName]]} continue
        if {[pin_clock $pin] ne $clock} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        set net [$iterm getNet]
        dict lappend leaves [$net getName] $arrival
    }
    set result {}
    dict for {name arrivals} $leaves {
        set total 0.0
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
        }
        lappend result [list $name [expr {$total / [llength $arrivals]}] [llength $arrivals]]
    }
    return $result
}

proc leaf_spread {clock} {
    set low ""
    set high ""
    set total 0.0
    set count 0
    foreach leaf [register_leaves $clock] {
        lassign $leaf name arrival registers
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
        set total [expr {$total + $arrival * $registers}]
        incr count $registers
    }
    list [expr {$total / $count}] $low $high
}

# the clock input that moves a leaf: its driver's input, or the clock pin
# of the clock gate in front of the leaf or of its driver
proc gate_clock_pin {inst} {
    if {![string match *gcp* [[$inst getMaster] getName]]} {
        return ""
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        return ""
    }
    return $pin
}

proc leaf_driver_input {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    if {![tree_cell $inst]} {
        return [gate_clock_pin $inst]
    }
    set input [input_iterm $inst]
    set above [net_driver [$input getNet]]
    if {$above ne ""} {
        set gate_pin [gate_clock_pin [$above getInst]]
        if {$gate_pin ne ""} {
            return $gate_pin
        }
    }
    return $input
}

# the next size of a tree cell, up or down, or nothing
proc tree_cell_size {inst step} {
    if {![regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
        return ""
    }
    # no one-drive cell: it misses the clock slew limit at a full leaf
    set sizes {2 4 8 16}
    set index [expr {[lsearch $sizes $size] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} {
        return ""
    }
    set master [[ord::get_db] findMaster $kind[lindex $sizes $index]]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

proc leaf_arrival {clock name} {
    foreach leaf [register_leaves $clock] {
        if {[lindex $leaf 0] eq $name} {
            return [lindex $leaf 1]
        }
    }
    error "leaf $name has no register of $clock"
}

# a change to a leaf is kept where the spread of all leaves shrinks by more
# than 2 ps, or where the leaf ends within the band and no spread grows
proc leaf_gain {arrival band_low band_high new_spread spread} {
    expr {$new_spread < $spread - 0.002 || ($arrival >= $band_low && $arrival <= $band_high && $new_spread <= $spread)}
}

proc even_leaves_into_band {clock band_low band_high buffer out} {
    set raised 0
    set delayed 0
    set kept_apart 0
    set resized 0
    foreach leaf [lsort -real -decreasing -index 1 [register_leaves $clock]] {
        lassign $leaf name arrival registers
        if {$arrival >= $band_low && $arrival <= $band_high} continue
        set net [$::block findNet $name]
        set input [leaf_driver_input $net]
        if {$input eq ""} continue
        set key "[[$input getInst] getName]/[[$input getMTerm] getName]"
        if {[info exists moved($key)]} continue
        set moved($key) 1
        set arrival [leaf_arrival $clock $name]
        if {$arrival >= $band_low && $arrival <= $band_high} continue
        set above [$input getNet]
        lassign [leaf_spread $clock] - low high
        set spread [expr {$high - $low}]

        # a stronger or weaker leaf driver first
        set driver [[net_driver $net] getInst]
        set original [$driver getMaster]
        set step [expr {$arrival > $band_high ? 1 : -1}]
        set done 0
        while {!$done} {
            set master [tree_cell_size $driver $step]
            if {$master eq ""} break
            $driver swapMaster $master
            estimate_parasitics -placement
            set now [leaf_arrival $clock $name]
            lassign [leaf_spread $clock] - new_low new_high
            if {[leaf_gain $now $band_low $band_high [expr {$new_high - $new_low}] $spread]} {
                incr resized
                set done 1
                puts $out [format "%-5s %-36s %7.3f -> %7.3f %3d  driver %s" [expr {$step > 0 ? "late" : "early"}] \
                    $name $arrival $now $registers [$master getName]]
            } elseif {($step > 0 && $now < $band_low) || ($step < 0 && $now > $band_high) || $new_high - $new_low > $spread} {
                break
            }
        }
        if {$done} continue
        $driver swapMaster $original
        estimate_parasitics -placement

        if {$arrival > $band_high} {
            set start [net_arrival $above]
            set candidate $above
            set inverted 0
            set tried 0
            while 1 {
                set driver [net_driver $candidate]
                if {$driver eq "" || ![tree_cell [$driver getInst]]} break
                if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
                    set inverted [expr {!$inverted}]
                }
                set candidate [[input_iterm [$driver getInst]] getNet]
                if {$inverted || [net_loads $candidate] >= 8} continue
                set gain [expr {$start - [net_arrival $candidate]}]
                if {$gain <= 0} continue
                $input disconnect
                $input connect $candidate
                estimate_parasitics -placement
                set now [leaf_arrival $clock $name]
                lassign [leaf_spread $clock] - new_low new_high
                if {[leaf_gain $now $band_low $band_high [expr {$new_high - $new_low}] $spread]} {
                    incr raised
                    set tried 1
                    puts $out [format "late  %-36s %7.3f -> %7.3f %3d  driver hung on %s" $name $arrival $now $registers [$candidate getName]]
                    break
                }
                $input disconnect
                $input connect $above
                estimate_parasitics -placement
            }
            # a net elsewhere in the tree, as early as the leaf is late
            if {!$tried} {
                set mean [expr {($band_low + $band_high) / 2}]
                set aim [expr {$start - ($arrival - $mean)}]
                set width [expr {($band_high - $band_low) / 2}]
                set found [nearest_clock_net $clock $input [expr {$aim - $width}] [expr {$aim + $width}]]
                if {$found ne ""} {
                    set candidate [lindex $found 0]
                    $input disconnect
                    $input connect $candidate
                    estimate_parasitics -placement
                    set now [leaf_arrival $clock $name]
                    lassign [leaf_spread $clock] - new_low new_high
                    if {[leaf_gain $now $band_low $band_high [expr {$new_high - $new_low}] $spread]} {
                        incr raised
                        set tried 1
                        puts $out [format "late  %-36s %7.3f -> %7.3f %3d  driver moved to %s" $name $arrival $now $registers [$candidate getName]]
                    } else {
                        $input disconnect
                        $input connect $above
                        estimate_parasitics -placement
                    }
                }
            }
            if {!$tried} {
                incr kept_apart
                puts $out [format "late  %-36s %7.3f %3d  left: no earlier net brings it within the window" $name $arrival $registers]
            }
        } else {
            set pin [sta_pin $input]
            set buffer_name clock_delay_[incr ::clock_delays]
            insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name $buffer_name -net_name $buffer_name
            estimate_parasitics -placement
            set now [leaf_arrival $clock $name]
            lassign [leaf_spread $clock] - new_low new_high
            if {[leaf_gain $now $band_low $band_high [expr {$new_high - $new_low}] $spread]} {
                incr delayed
                puts $out [format "early %-36s %7.3f -> %7.3f %3d  %s in front of %s" $name $arrival $now $registers $buffer [get_full_name $pin]]
            } else {
                set inserted_net [$input getNet]
                set inserted [[net_driver $inserted_net] getInst]
                $input disconnect
                $input connect $above
                [$inserted findITerm A] disconnect
                odb::dbInst_destroy $inserted
                odb::dbNet_destroy $inserted_net
                estimate_parasitics -placement
                incr kept_apart
                puts $out [format "early %-36s %7.3f %3d  left: a buffer takes it to %.3f, leaves then from %.3f to %.3f" $name $arrival $registers $now $new_low $new_high]
            }
        }
    }
    list $resized $raised $delayed $kept_apart
}

# Leaves whose registers arrive over half the window from the clock's mean
# are moved: a late one by a stronger driver, or by hanging its driver
# higher up its own branch or on the nearest net of the tree that is as
# early as the leaf is late, each with the same polarity and room for one
# more load, and an early one by a weaker driver or a buffer in front of it.
proc even_register_leaves {clock window buffer report} {
    set out [open $report w]
    set ::clock_delays 0
    lassign [leaf_spread $clock] mean low high
    puts $out [format "before: mean %.3f, leaves from %.3f to %.3f (%.3f)" $mean $low $high [expr {$high - $low}]]
    puts $out [format "band %.3f to %.3f" [expr {$mean - $window / 2}] [expr {$mean + $window / 2}]]
    set counts [even_leaves_into_band $clock [expr {$mean - $window / 2}] [expr {$mean + $window / 2}] $buffer $out]
    lassign $counts resized raised delayed kept_apart
    lassign [leaf_spread $clock] mean low high
    puts $out [format "after: %d leaf drivers resized, %d leaves raised, %d delayed, %d left; mean %.3f, leaves from %.3f to %.3f (%.3f)" \
        $resized $raised $delayed $kept_apart $mean $low $high [expr {$high - $low}]]
    close $out
    puts "register leaves of $clock: $resized resized, $raised raised, $delayed delayed, $kept_apart left, spread now [format %.3f [expr {$high - $low}]]"
}
