# clock tree cells
# The buffers and inverters of every clock tree, found from the clocks'
# source ports down through the clock gates.
proc clock_tree_cells {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$::block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    set cells {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                lappend cells $inst
            } elseif {[gate_clock_pin $inst] ne "" && [[$iterm getMTerm] getName] eq "CLK"} {
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Tree cells are fixed where they stand (FIRM), so that the legalization
# after each later repair works round them.
proc fix_clock_tree {} {
    set fixed 0
    foreach inst [clock_tree_cells] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "clock tree cells fixed in place: $fixed"
}

# A macro clock pin with a branch of its own: a buffer drives the pin alone
# from a net of the pin's clock tree outside any clock gate, and stands
# beside that net's driver, so that the long wire to the macro is the
# buffer's own. Of the nets nearest the pin whose arrival could give a lead
# in the window, the one that leaves the register leaves least spread is
# taken, and of those within 5 ps of it, the one nearest the aim.
proc own_clock_branch {pin low high target buffer_master tries} {
    set iterm [db_iterm $pin]
    set leaf [$iterm getNet]
    set name [get_full_name $pin]
    set ::sram_leaf($name) [$leaf getName]
    set reference [lead_reference $pin]
    lassign [$iterm getAvgXY] found px py

    set candidates {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![tree_cell [$driver getInst]] || [net_loads $net] >= 8} continue
        if {[pin_clock $pin] ni [get_name [get_property [sta_pin $driver] clocks]]} continue
        if {[gating_domain $net] ne "root"} continue
        set arrival [net_arrival $net]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        if {$reference - $arrival < $low || $reference - $arrival > $high + 0.4} continue
        set box [[$driver getInst] getBBox]
        lappend candidates [list $net [expr {abs([$box xCenter] - $px) + abs([$box yCenter] - $py)}]]
    }
    if {![llength $candidates]} {
        puts "no net for a branch of its own for $name: it stays on its leaf"
        return
    }

    # The net and its buffer get names of their own: a parasitics file
    # reads a node of a net named like an instance as a pin of that instance.
    set index [incr ::sram_branches]
    set branch [odb::dbNet_create $::block "sram_clock_$index"]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $buffer_master] "sram_branch_$index"]
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm X] connect $branch
    set input [$buffer findITerm A]
    set found {}
    set best ""
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$tries - 1}]] {
        set net [lindex $candidate 0]
        set box [[[net_driver $net] getInst] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        set lead [clock_lead $pin]
        if {$lead < $low || $lead > $high} continue
        lassign [leaf_spread [pin_clock $pin]] - leaf_low leaf_high
        lappend found [list $net $lead [expr {$leaf_high - $leaf_low}]]
    }
    if {[llength $found]} {
        set least [lindex [lsort -real -index 2 $found] 0 2]
        foreach entry $found {
            lassign $entry net lead spread
            if {$spread > $least + 0.005} continue
            if {$best eq "" || abs($lead - $target) < abs([lindex $best 1] - $target)} {
                set best [list $net $lead]
            }
        }
    }
    $input disconnect
    if {$best eq ""} {
        $iterm disconnect
        $iterm connect $leaf
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
        puts "no net of the tree gives $name a lead in its window: it stays on its leaf"
        return
    }
    set net [lindex $best 0]
    set box [[[net_driver $net] getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $input connect $net
    puts [format "%s has a branch of its own from %s, %.3f ns ahead" $name [$net getName] [lindex $best 1]]
}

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

# register leaves by the size of their drivers, which returns the cells it
# resized
# Only drivers change size, so every wire stays as routed and the parasitics
# at hand, extracted or from the global route, hold while the arrivals are
# weighed. Each round takes the earliest and the latest leaves and tries the
# cells of their branches from the driver up (levels), and a size stays
# where it shrinks the spread of all leaves, or brings the leaf 2 ps nearer
# the mean without widening the spread.
proc resize_register_leaves {clock rounds levels file} {
    set out [open $file w]
    set resized_cells {}
    lassign [leaf_spread $clock] mean low high
    puts $out [format "before: mean %.3f, leaves from %.3f to %.3f (%.3f)" $mean $low $high [expr {$high - $low}]]
    set resized_leaves 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        lassign [leaf_spread $clock] mean low high
        foreach leaf [register_leaves $clock] {
            lassign $leaf name arrival registers
            if {$arrival > $low + 0.001 && $arrival < $high - 0.001} continue
            set step [expr {$arrival >= $high - 0.001 ? 1 : -1}]
            foreach driver [branch_cells [$::block findNet $name] $levels] {
                set original [$driver getMaster]
                lassign [leaf_spread $clock] - low high
                set spread [expr {$high - $low}]
                set kept 0
                while 1 {
                    set master [tree_cell_size $driver $step]
                    if {$master eq ""} break
                    $driver swapMaster $master
                    lassign [leaf_spread $clock] - new_low new_high
                    set now [leaf_arrival $clock $name]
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
                    lappend resized_cells $driver
                    break
                }
                $driver swapMaster $original
            }
            lassign [leaf_spread $clock] mean low high
        }
        if {!$changed} break
    }
    lassign [leaf_spread $clock] mean low high
    puts $out [format "after: %d branch cells resized; mean %.3f, leaves from %.3f to %.3f (%.3f)" \
        $resized_leaves $mean $low $high [expr {$high - $low}]]
    close $out
    puts "register leaves: $resized_leaves branch cells resized, spread now [format %.3f [expr {$high - $low}]]"
    lsort -unique $resized_cells
}

# Tree cells across a macro from their driver
# The tree builder clusters by distance and does not see the macros, so a
# tree cell on one side of a macro can hang on a driver on the other. Where
# the macro reaches the die's edge, the wire between them goes round its
# far end: in D1 a leaf buffer north of coefficient bank 1 hung on a driver
# in the channel below the bank (1.6 mm of wire for 160 um), and one in the
# channel on a driver north of it (1.7 mm). Such cells are exchanged in
# pairs between two drivers on either side, which keeps each driver's
# fanout: the two drivers must carry the same clock with the same
# polarity, behind the same clock gates and at the same depth of the tree,
# so that the function and the tree's levels stay as built.
proc macro_boxes {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# an axis-parallel segment through a macro's inside
proc segment_blocked {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 == $x2} {
            if {$x1 > $bx1 && $x1 < $bx2 && min($y1, $y2) < $by2 && max($y1, $y2) > $by1} {
                return 1
            }
        } elseif {$y1 > $by1 && $y1 < $by2 && min($x1, $x2) < $bx2 && max($x1, $x2) > $bx1} {
            return 1
        }
    }
    return 0
}

# both L-shaped ways between two points cross a macro
proc macro_between {a b boxes} {
    lassign $a ax ay
    lassign $b bx by
    set first [expr {[segment_blocked $ax $ay $bx $ay $boxes] || [segment_blocked $bx $ay $bx $by $boxes]}]
    set second [expr {[segment_blocked $ax $ay $ax $by $boxes] || [segment_blocked $ax $by $bx $by $boxes]}]
    expr {$first && $second}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# polarity, clock gates and depth of the clock on a tree cell's output
proc tree_signature {inst} {
    set parity 0
    set gates {}
    set depth 0
    set up $inst
    for {set step 0} {$step < 100} {incr step} {
        if {[tree_cell $up]} {
            incr depth
            if {[string match sg13g2_inv_* [[$up getMaster] getName]]} {
                set parity [expr {!$parity}]
            }
            set net [[input_iterm $up] getNet]
        } elseif {[gate_clock_pin $up] ne ""} {
            lappend gates [$up getName]
            set net [[gate_clock_pin $up] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
        set driver [net_driver $net]
        if {$driver eq ""} {
            lappend gates [$net getName]
            break
        }
        set up [$driver getInst]
    }
    list $parity $gates $depth
}

proc swap_macro_crossings {} {
    set boxes [macro_boxes]
    set dist {{a b} {expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}}}
    # tree cells across a macro from their driver
    set crossings {}
    foreach inst [clock_tree_cells] {
        set net [[input_iterm $inst] getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![tree_cell [$driver getInst]]} continue
        set here [inst_centre $inst]
        set there [inst_centre [$driver getInst]]
        if {[macro_between $here $there $boxes]} {
            lappend crossings [list $inst [$driver getInst] $here $there [tree_signature [$driver getInst]]]
        }
    }
    puts "tree cells across a macro from their driver: [llength $crossings]"
    set swapped 0
    set taken {}
    foreach first $crossings {
        lassign $first cell driver here there signature
        if {[dict exists $taken [$cell getName]]} continue
        set best ""
        set best_gain 0
        foreach second $crossings {
            lassign $second other other_driver other_here other_there other_signature
            if {$other eq $cell || $other_driver eq $driver || [dict exists $taken [$other getName]]} continue
            if {$other_signature ne $signature} continue
            if {[macro_between $here $other_there $boxes] || [macro_between $other_here $there $boxes]} continue
            set gain [expr {[apply $dist $here $there] + [apply $dist $other_here $other_there] \
                - [apply $dist $here $other_there] - [apply $dist $other_here $there]}]
            if {$best eq "" || $gain > $best_gain} {
                set best $second
                set best_gain $gain
            }
        }
        if {$best eq ""} continue
        set other [lindex $best 0]
        set net [[input_iterm $cell] getNet]
        set other_net [[input_iterm $other] getNet]
        set pin [input_iterm $cell]
        set other_pin [input_iterm $other]
        $pin disconnect
        $other_pin disconnect
        $pin connect $other_net
        $other_pin connect $net
        dict set taken [$cell getName] 1
        dict set taken [$other getName] 1
        incr swapped
        puts "exchanged drivers: [$cell getName] now on [$other_net getName], [$other getName] on [$net getName]"
    }
    puts "tree cells exchanged in pairs across a macro: [expr {2 * $swapped}] of [llength $crossings]"
}
