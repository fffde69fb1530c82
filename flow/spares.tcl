# spare groups
# A group is one run of abutting cells on a row, fixed (FIRM) before global
# placement: the cells of SPARE_CELLS, then its own tie cells. Groups stand
# on a grid of SPARE_PITCH and between its points inside SPARE_DENSE, where
# the parser, header queue and bitstream control are placed. A point that
# falls on a macro moves to the nearest row that holds the whole group.

set db [ord::get_db]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set group_masters [lmap name $::env(SPARE_CELLS) { $db findMaster $name }]
set flop_pins {CLK RESET_B SCE}

proc spare_kind {master} {
    return [string map {sg13g2_ ""} [$master getName]]
}

proc tied_pins {master} {
    if {[string match *antenna* [$master getName]]} {
        return {}
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$master isSequential] && [$mterm getName] in $::flop_pins} continue
        lappend pins [$mterm getName]
    }
    return $pins
}

set inputs 0
set group_width 0
foreach master $group_masters {
    incr inputs [llength [tied_pins $master]]
    incr group_width [$master getWidth]
}
set ties_per_group [expr {($inputs + $::env(FANOUT_LIMIT) - 1) / $::env(FANOUT_LIMIT)}]
incr group_width [expr {$ties_per_group * [$tie_master getWidth]}]

# the flip-flop's clock, reset and scan enable
# Spare flip-flops join clk_core, the core reset and scan_en before the trees
# are built, so each is a clocked register with a reset from the start. The
# core reset is the RESET_B net with the most flip-flops.
set clock_net [$block findNet clk_core]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "no clk_core or scan_en net for the spare flip-flops"
}
set reset_loads {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr reset_loads [[$pin getNet] getName]
}
set reset_name ""
set most 0
dict for {name loads} $reset_loads {
    if {$loads > $most} {
        set reset_name $name
        set most $loads
    }
}
set reset_net [$block findNet $reset_name]
puts "spare flip-flops: clock clk_core, reset $reset_name ($most flip-flops), scan enable scan_en"

# grid points
set pitch [um $::env(SPARE_PITCH)]
set die_w [um $::env(DIE_WIDTH)]
set die_h [um $::env(DIE_HEIGHT)]
set targets {}
for {set x [expr {$pitch / 2}]} {$x < $die_w} {incr x $pitch} {
    for {set y [expr {$pitch / 2}]} {$y < $die_h} {incr y $pitch} {
        lappend targets [list $x $y]
    }
}
lassign [lmap value $::env(SPARE_DENSE) { um $value }] dense_x1 dense_y1 dense_x2 dense_y2
for {set x $pitch} {$x < $die_w} {incr x $pitch} {
    for {set y $pitch} {$y < $die_h} {incr y $pitch} {
        if {$x >= $dense_x1 && $x <= $dense_x2 && $y >= $dense_y1 && $y <= $dense_y2} {
            lappend targets [list $x $y]
        }
    }
}

# places that stay clear
# The keep-out and the macro halos have no rows. The crowded corner east of
# the nonzero-count memory is left to the logic there.
# An outline without a keep-out (KEEPOUT empty) drops no point for it.
if {[llength $::env(KEEPOUT)]} {
    lassign [lmap value $::env(KEEPOUT) { um $value }] keep_x1 keep_y1 keep_x2 keep_y2
} else {
    set keep_x1 [expr {$die_w + 1}]
    set keep_y1 [expr {$die_h + 1}]
}
set clear $corners
set gap [um 20]
set search [um $::env(SPARE_REACH)]

proc overlaps {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] >= $group_width} {
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [um $::env(MACRO_HALO)]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Groups keep SPARE_CLEARANCE from the macros, whose pins turn onto the
# vertical layers beside them, and grid points near the crowded corner are
# dropped: a group placed at its edge in the first trial left five gcell
# edges there over capacity.
set margin [um [expr {$::env(SPARE_CLEARANCE) - $::env(MACRO_HALO)}]]
foreach box $macros {
    lassign $box x1 y1 x2 y2
    lappend clear [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set crowded {}
foreach corner $corners {
    lassign $corner hot_x1 hot_y1 hot_x2 hot_y2
    lappend crowded [list [expr {$hot_x1 - $reach}] [expr {$hot_y1 - $reach}] [expr {$hot_x2 + $reach}] [expr {$hot_y2 + $reach}]]
}

set groups {}
foreach target $targets {
    lassign $target tx ty
    if {$tx >= $keep_x1 && $ty >= $keep_y1} continue
    if {[overlaps $tx $ty [expr {$tx + 1}] [expr {$ty + 1}] [concat $macros $crowded]]} continue
    set best {}
    set best_distance $search
    foreach row $rows {
        lassign $row rx1 ry1 rx2 ry2 site orient
        if {abs(($ry1 + $ry2) / 2 - $ty) > $search} continue
        set starts [list [expr {$tx - $group_width / 2}]]
        foreach box $clear {
            lassign $box bx1 by1 bx2 by2
            lappend starts [expr {$bx1 - $group_width - $site}] [expr {$bx2 + $site}]
        }
        foreach start $starts {
            set start [expr {min(max($start, $rx1), $rx2 - $group_width)}]
            set start [expr {$rx1 + (($start - $rx1) / $site) * $site}]
            set end [expr {$start + $group_width}]
            if {$start < $rx1 || $end > $rx2} continue
            if {[overlaps $start $ry1 $end $ry2 $clear]} continue
            set distance [expr {hypot(($start + $end) / 2 - $tx, ($ry1 + $ry2) / 2 - $ty)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $start $ry1 $orient]
            }
        }
    }
    if {$best eq ""} {
        puts "spare point ([expr {$tx / $dbu}], [expr {$ty / $dbu}]) has no row within reach"
        continue
    }
    lassign $best x y orient
    lappend groups $best
    lappend clear [list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x + $group_width + $gap}] [expr {$y + $gap}]]
}

# rows out of reach
# Grid points on a macro are dropped, so the rows between macros (the SRAM
# pin channels) get a group only where no other is within reach. Each one
# goes where it brings the most uncovered row length within reach. Rows are
# sampled every 20 um and held to 10 um inside the reach.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [um 20]
set cover [expr {$search - [um 10]}]
proc box_distance {x y box} {
    lassign $box x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    expr {hypot($dx, $dy)}
}
proc group_box {place} {
    lassign $place x y
    list $x $y [expr {$x + $::group_width}] [expr {$y + $::row_height}]
}
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        lappend samples [list $x $y]
    }
    lappend samples [list [$box xMax] $y]
}
proc uncovered {samples groups} {
    set left {}
    foreach sample $samples {
        lassign $sample x y
        set near 0
        foreach place $groups {
            if {[box_distance $x $y [group_box $place]] <= $::cover} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend left $sample
        }
    }
    return $left
}
set left [uncovered $samples $groups]
set added 0
while {[llength $left] > 0} {
    lassign [lindex $left 0] sx sy
    set best {}
    set best_score 0
    foreach row $rows {
        lassign $row rx1 ry1 rx2 ry2 site orient
        if {abs(($ry1 + $ry2) / 2 - $sy) > $cover || ($ry1 / $row_height) % 4} continue
        for {set start [expr {max($rx1, $sx - $cover - $group_width)}]} {$start <= min($rx2 - $group_width, $sx + $cover)} {incr start $step} {
            set start [expr {$rx1 + (($start - $rx1) / $site) * $site}]
            set place [list $start $ry1 $orient]
            set box [group_box $place]
            if {[box_distance $sx $sy $box] > $cover} continue
            if {[overlaps {*}$box $clear]} continue
            set score 0
            foreach sample $left {
                lassign $sample x y
                if {[box_distance $x $y $box] <= $cover} {
                    incr score
                }
            }
            if {$score > $best_score} {
                set best_score $score
                set best $place
            }
        }
    }
    if {$best eq ""} {
        error "no row within reach of ([expr {$sx / double($dbu)}], [expr {$sy / double($dbu)}]) can take a spare group"
    }
    lassign $best x y
    lappend groups $best
    lappend clear [list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x + $group_width + $gap}] [expr {$y + $gap}]]
    set left [uncovered $left [list $best]]
    incr added
}
puts "spare groups on the grid: [expr {[llength $groups] - $added}], added for reach: $added"

# cells, ties and connections
set group 0
foreach place $groups {
    lassign $place x y orient
    set tied {}
    set index 0
    foreach master $group_masters {
        set inst [odb::dbInst_create $block $master "spare_${group}_${index}_[spare_kind $master]"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        foreach pin [tied_pins $master] {
            lappend tied [$inst findITerm $pin]
        }
        if {[$master isSequential]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $scan_enable
        }
        incr index
    }
    for {set tie 0} {$tie < $ties_per_group} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master "spare_${group}_tie$tie"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$tie_master getWidth]
        set net [odb::dbNet_create $block "spare_${group}_low$tie"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set first [expr {$tie * $::env(FANOUT_LIMIT)}]
        foreach iterm [lrange $tied $first [expr {$first + $::env(FANOUT_LIMIT) - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }
    incr group
}
global_connect

# no repair may resize, buffer or remove a spare; the flip-flops stay free
# for the tree builder, which refuses a dont_touch sink
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
set area [expr {$group * $group_width * double($row_height) / $dbu / $dbu}]
puts "spare groups: $group of [llength $group_masters] cells and $ties_per_group ties, [format %.0f $area] um2"
