source flow/open.tcl

# every endpoint timed
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
stop_on "check_setup found gaps in the constraints" $setup_log

# thinner cells at the east end of the west macro column
# The program bank and nonzero-count pins turn there onto the vertical
# layers beside the macros, which blocks the track rows next to them; at
# full density the global route overflowed on Metal2 and Metal4 there.
# A floorplan whose pins turn elsewhere names its own boxes (CORNER_BOX,
# x1 y1 x2 y2 in um for each).
set reach [expr {$::env(CORNER_REACH) * $::dbu}]
if {[llength $::env(CORNER_BOX)] % 4} {
    error "CORNER_BOX needs four values for each box"
}
set corners {}
foreach {x1 y1 x2 y2} $::env(CORNER_BOX) {
    lappend corners [list [um $x1] [um $y1] [um $x2] [um $y2]]
}
if {![llength $corners]} {
    set bank [macro_box u_fetch.u_bank0.*]
    set count [macro_box u_lsu.u_count.*]
    lappend corners [list [$count xMax] [$bank yMin] [expr {[$count xMax] + $reach}] [expr {[$count yMax] + $reach}]]
}
foreach corner $corners {
    create_blockage -max_density $::env(CORNER_DENSITY) -region [lmap value $corner { expr {$value / double($::dbu)} }]
}

# synthesis buffers
# Synthesis leaves its fanout trees for placement to rebuild. Without them
# the repair after placement buffers each net to its limits, and the clock
# tree finds the registers in clusters it can fill.
remove_buffers

# shared tie cells
# Synthesis holds every constant input of the SRAMs (the BIST and spare
# pins) from two tie cells. Each tie now holds up to FANOUT_LIMIT pins that sit
# next to each other on one macro, the library's fanout limit, and its net
# is kept whole, so the repairs neither buffer nor split it. Other loads and
# the scan output ports stay on the first tie, for the repairs and the scan
# stitch.
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        lappend ties $inst
    }
}
set tie_count 0
foreach tie $ties {
    set master [$tie getMaster]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set pins {}
    set others [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list [$inst getName] $x $y $iterm]
        } else {
            incr others
        }
    }
    set pins [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $pins]]]
    set pins [lmap entry $pins { lindex $entry 3 }]
    set group 0
    for {set first [expr {$others ? 0 : $::env(FANOUT_LIMIT)}]} {$first < [llength $pins]} {incr first $::env(FANOUT_LIMIT)} {
        incr group
        set shared [odb::dbInst_create $block $master "[$tie getName]_$group"]
        set shared_net [odb::dbNet_create $block "[$net getName]_$group"]
        [$shared findITerm [[$output getMTerm] getName]] connect $shared_net
        foreach iterm [lrange $pins $first [expr {$first + $::env(FANOUT_LIMIT) - 1}]] {
            $iterm disconnect
            $iterm connect $shared_net
        }
        $shared_net setDoNotTouch 1
    }
    if {!$others} {
        $net setDoNotTouch 1
    }
    incr tie_count [expr {$group + 1}]
}
puts "tie cells: $tie_count for [llength $ties] constant nets"

source flow/spares.tcl

# The placer stops at PLACE_OVERFLOW; cells that it leaves over a macro are
# put on the nearest rows on either side of it by legalization.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0 \
    -overflow $::env(PLACE_OVERFLOW)

# A group of eight can run from one macro onto the next, which left up to
# 3 mm of wire on a tie net. Its pins on the other macro get a tie of their
# own beside them.
set split 0
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    set by_macro {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            dict lappend by_macro [[$iterm getInst] getName] $iterm
        }
    }
    if {[dict size $by_macro] < 2} continue
    set tie [$driver getInst]
    set index 0
    $net setDoNotTouch 0
    foreach macro [lrange [dict keys $by_macro] 1 end] {
        incr index
        set shared [odb::dbInst_create $block [$tie getMaster] "[$tie getName]_split$index"]
        set shared_net [odb::dbNet_create $block "[$net getName]_split$index"]
        [$shared findITerm [[$driver getMTerm] getName]] connect $shared_net
        set pins [dict get $by_macro $macro]
        lassign [[lindex $pins 0] getAvgXY] found x y
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $shared_net
        }
        $shared setLocation $x [expr {max($y - [um 5], 0)}]
        $shared setPlacementStatus PLACED
        $shared_net setDoNotTouch 1
        incr split
    }
    $net setDoNotTouch 1
}
puts "tie nets split at a macro boundary: $split"

write_db $::env(STAGE_OUT)
