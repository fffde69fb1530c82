read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# the keep-out, where the outline has one (KEEPOUT empty for none)
set keepout [llength $::env(KEEPOUT)]
if {$keepout} {
    lassign [lmap value $::env(KEEPOUT) { um $value }] kx1 ky1 kx2 ky2
} else {
    lassign {0 0 0 0} kx1 ky1 kx2 ky2
}
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
puts "outline [microns [$die dx]] by [microns [$die dy]] um"
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != [um $::env(DIE_WIDTH)] || [$die dy] != [um $::env(DIE_HEIGHT)]} {
    fail "outline is [microns [$die dx]] by [microns [$die dy]] um, not $::env(DIE_WIDTH) by $::env(DIE_HEIGHT) um"
}

# utilization of the core less the keep-out
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free [expr {double([$core dx]) * [$core dy] - double($kx2 - $kx1) * ($ky2 - $ky1)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
puts [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
lassign $::env(UTIL_RANGE) low high
if {$utilization < $low || $utilization > $high} {
    fail "utilization [format %.1f $utilization] % is outside $low to $high %"
}

# keep-out: cells, macros, pins and wires
foreach inst [$block getInsts] {
    if {$keepout && [overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
        fail "instance [$inst getName] lies in the keep-out"
    }
}
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr wires
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer eq "TopMetal2"} {
                fail "[$net getName] has a supply wire on TopMetal2"
            }
            if {$keepout && [overlaps $box $kx1 $ky1 $kx2 $ky2]} {
                fail "[$net getName] has a $layer supply shape in the keep-out"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            incr wires
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                fail "[$net getName] is routed on $layer"
            }
            if {$keepout && [$shape xMax] > $kx1 && [$shape xMin] < $kx2 && [$shape yMax] > $ky1 && [$shape yMin] < $ky2} {
                fail "[$net getName] has a $layer wire in the keep-out"
            }
        }
    }
}
puts "wire shapes checked: $wires"

# pins on their edges
proc edge_of {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set pin_plan [list \
    in_*   west  {*}$::env(PINS_IN) \
    coef_* east  {*}$::env(PINS_COEF) \
    hdr_*  east  {*}$::env(PINS_HDR) \
    VDD    top   0 0 \
    VSS    top   0 0 \
    *      south {*}$::env(PINS_SOUTH) \
]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern edge from to} $pin_plan {
        if {[string match $pattern $name]} break
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$edge eq "top"} {
                if {$layer ne "TopMetal1"} {
                    fail "supply pin $name is on $layer"
                }
                if {$keepout && [overlaps $box $kx1 $ky1 $kx2 $ky2]} {
                    fail "supply pin $name lies in the keep-out"
                }
                continue
            }
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "pin $name is on $layer"
            }
            set side [edge_of $box]
            set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            if {$side ne $edge || $along < [um $from] || $along > [um $to]} {
                fail "pin $name is on the $side edge at [microns $along] um, not $edge $from to $to"
            }
        }
    }
}

# macros: each at its place and orientation in MACRO_PLAN (pattern, x, y,
# orientation), none rotated
set macros {}
set planned_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [string map {\\ {}} [$inst getName]]
    set planned ""
    foreach {pattern x y orient} $::env(MACRO_PLAN) {
        if {[string match $pattern $name]} {
            set planned [list $pattern $x $y $orient]
            break
        }
    }
    if {$planned eq ""} {
        fail "macro $name is not in the plan"
        continue
    }
    lassign $planned pattern x y orient
    dict lappend planned_macros $pattern $inst
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is rotated ([$inst getOrient])"
    }
    if {[$inst getOrient] ne $orient} {
        fail "macro $name is [$inst getOrient], not $orient"
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - [um $x]) > 1 || abs([$box yMin] - [um $y]) > 1} {
        fail "macro $name is at [microns [$box xMin]] [microns [$box yMin]], not $x $y"
    }
}
foreach {pattern x y orient} $::env(MACRO_PLAN) {
    if {![dict exists $planned_macros $pattern] || [llength [dict get $planned_macros $pattern]] != 1} {
        fail "plan entry $pattern matches [expr {[dict exists $planned_macros $pattern] ? [llength [dict get $planned_macros $pattern]] : 0}] macros"
    }
}

# the window between the nonzero-count memory and coefficient bank 0,
# through which every Metal1 to Metal4 route between the west logic and the
# core passes: its height where the two overlap in x
proc macro_named {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return [$inst getBBox] }
    }
    return ""
}
set below [macro_named u_lsu.u_count.*]
set above [macro_named u_coef_asm.g_bank?0?.*]
if {$below eq "" || $above eq ""} {
    fail "the window's macros are missing"
} elseif {[$below xMax] <= [$above xMin] || [$above xMax] <= [$below xMin]} {
    fail "the nonzero-count memory and coefficient bank 0 do not overlap in x: no window to hold"
} else {
    set window [expr {[$above yMin] - [$below yMax]}]
    puts "window [microns $window] um high from x [microns [expr {max([$below xMin], [$above xMin])}]] to [microns [expr {min([$below xMax], [$above xMax])}]]"
    if {$window < [um $::env(WINDOW_MIN)]} {
        fail "window is [microns $window] um high, under $::env(WINDOW_MIN) um"
    }
}

# the passage and channels of a floorplan (FLOORPLAN_GAPS: name, the macro
# west or below, the one east or above, the least gap across x and across y)
set gaps $::env(FLOORPLAN_GAPS)
if {[llength $gaps] % 5} {
    fail "FLOORPLAN_GAPS needs a name, two macros and two gaps for each entry"
    set gaps {}
}
foreach {name first second least_x least_y} $gaps {
    set low [macro_named $first]
    set high [macro_named $second]
    if {$low eq "" || $high eq ""} {
        fail "$name: no macro matches [expr {$low eq "" ? $first : $second}]"
        continue
    }
    set across_x [expr {[$high xMin] - [$low xMax]}]
    set across_y [expr {[$high yMin] - [$low yMax]}]
    puts "$name: [microns $across_x] um across x, [microns $across_y] um across y"
    foreach {axis least across} [list x $least_x $across_x y $least_y $across_y] {
        if {$least ne "-" && $across < [um $least]} {
            fail "$name is [microns $across] um across $axis, under $least um"
        }
    }
}

# passages between macros and the keep-out: a gap is either sealed by the
# halos or at least the stated width
set obstacles [expr {$keepout ? [list [list keep-out $kx1 $ky1 $kx2 $ky2]] : {}}]
foreach inst $macros {
    set box [$inst getBBox]
    lappend obstacles [list [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set sealed [um [expr {2 * $::env(MACRO_HALO)}]]
set narrowest ""
for {set i 0} {$i < [llength $obstacles]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $obstacles]} {incr j} {
        lassign [lindex $obstacles $i] a ax1 ay1 ax2 ay2
        lassign [lindex $obstacles $j] b bx1 by1 bx2 by2
        set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
        set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
        set gap [expr {round(sqrt(double($dx) * $dx + double($dy) * $dy))}]
        if {$gap <= $sealed} continue
        puts "passage [microns $gap] um between $a and $b"
        if {$gap < [um $::env(PASSAGE_MIN)]} {
            fail "passage between $a and $b is [microns $gap] um, under $::env(PASSAGE_MIN) um"
        }
    }
}

# scan chains
proc load_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[load_pins [[$inst findITerm X] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL"} { set next [$input getNet]; break }
            }
        }
        if {$next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# the scan_out port that a gate drives, through the port buffer
proc scan_port {inst} {
    set out [[$inst findITerm X] getNet]
    while {$out ne "NULL"} {
        foreach bterm [$out getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
        }
        set buffers {}
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $buffers] != 1} { return "" }
        set out [[[lindex $buffers 0] findITerm X] getNet]
    }
    return ""
}

# spare flip-flops stay off the chains until a metal change uses one
set flops {}
set spares 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    dict set flops $inst 0
}
puts "spare scan flops, off the chains: $spares"
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set last ""
    set domains {}
    set ended 0
    while {!$ended} {
        set next {}
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([[$inst getMaster] getName] eq $::env(SCAN_GATE) && $pin eq "A" && ($length == 0 || [scan_port $inst] ne ""))} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            fail "chain $chain splits or stops after $length flops at [lmap i $next { list [[$i getInst] getName] [[$i getMTerm] getName] }]"
            break
        }
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            if {[dict get $flops $inst]} {
                fail "[$inst getName] is in two chains"
                break
            }
            dict set flops $inst 1
            dict set domains [clock_root [[$inst findITerm CLK] getNet]] 1
            set last [$inst getName]
            incr length
            set net [[$inst findITerm Q] getNet]
        } else {
            set out [[$inst findITerm X] getNet]
            if {$length == 0} {
                set net $out
                continue
            }
            set ports [scan_port $inst]
            if {$ports ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $ports"
            }
            if {[clock_root [[$inst findITerm B] getNet]] ne "test_mode"} {
                fail "chain $chain's output gate is not on test_mode"
            }
            set ended 1
        }
    }
    set domains [dict keys $domains]
    puts "chain $chain: $length flops in $domains, last $last"
    set expected [expr {$chain == 0 ? "clk_stream" : "clk_core"}]
    if {$domains ne [list $expected]} {
        fail "chain $chain holds $domains, not $expected alone"
    }
    if {[string match {*.first_stage*} $last]} {
        fail "chain $chain ends on a synchronizer's first stage $last"
    }
    if {$chain > 0} { lappend lengths $length }
}
set unchained [llength [lmap {inst done} $flops { expr {$done ? [continue] : $inst} }]]
if {$unchained} {
    fail "$unchained scan flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "clk_core chains are not balanced: $lengths"
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
