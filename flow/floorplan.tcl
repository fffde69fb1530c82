set netlist $::env(STAGE_NETLIST)
source flow/open.tcl

# outline
initialize_floorplan -site CoreSite \
    -die_area "0 0 $::env(DIE_WIDTH) $::env(DIE_HEIGHT)" \
    -core_area "0 0 $::env(DIE_WIDTH) $::env(DIE_HEIGHT)"

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset [expr {$::env(TRACK_X_PITCH) / 2}] -x_pitch $::env(TRACK_X_PITCH) \
        -y_offset [expr {$::env(TRACK_Y_PITCH) / 2}] -y_pitch $::env(TRACK_Y_PITCH)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# macros by instance path: MACRO_PLAN holds each macro's pattern, place
# (x y, um) and orientation. Revision A's west column (program banks,
# nonzero counts) and FIFO sit flush with the west edge, its parameter
# memory and coefficient banks flush with the east edge, so the window
# between the columns is as wide as the outline allows.
proc grid_um {value} { return [expr {round($value * 200.0) / 200.0}] }
set macro_plan $::env(MACRO_PLAN)
if {[llength $macro_plan] % 4} {
    error "MACRO_PLAN needs a pattern, x, y and orientation for each macro"
}
set placed {}
foreach {pattern x y orient} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] macros"
    }
    set x [grid_um $x]
    set y [grid_um $y]
    set inst [lindex $found 0]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "macro [$inst getName] has no place in the plan"
    }
}

# rows clear of the macros and of the keep-out, where the outline has one
# (KEEPOUT x1 y1 x2 y2; empty for none)
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set keepout $::env(KEEPOUT)
if {[llength $keepout]} {
    lassign $keepout kx1 ky1 kx2 ky2
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [um $ky1] && [$box xMax] > [um $kx1]} {
            set sites [expr {([um $kx1] - [$box xMin]) / [$row getSpacing]}]
            set name [$row getName]
            set origin [$row getOrigin]
            set site [$row getSite]
            set orient [$row getOrient]
            set spacing [$row getSpacing]
            odb::dbRow_destroy $row
            if {$sites > 0} {
                odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
            }
        }
    }

    # keep-out
    create_blockage -region [list $kx1 $ky1 $kx2 $ky2]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [um $kx1] [um $ky1] [um $kx2] [um $ky2]
    }
}

# halos
foreach inst $placed {
    set box [$inst getBBox]
    set halo [um $::env(MACRO_HALO)]
    set x1 [expr {max(0, [$box xMin] - $halo)}]
    set y1 [expr {max(0, [$box yMin] - $halo)}]
    set x2 [expr {min([um $::env(DIE_WIDTH)], [$box xMax] + $halo)}]
    set y2 [expr {min([um $::env(DIE_HEIGHT)], [$box yMax] + $halo)}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# pins
set in_pins {}
set coef_pins {}
set hdr_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        in_*    { lappend in_pins $name }
        coef_*  { lappend coef_pins $name }
        hdr_*   { lappend hdr_pins $name }
        default { lappend south_pins $name }
    }
}
# Another revision that takes this one's place in the chip reads its pins
# (PIN_PLACEMENT) instead of placing its own, which would follow its netlist.
if {$::env(PIN_PLACEMENT) ne ""} {
    source $::env(PIN_PLACEMENT)
} else {
    set_io_pin_constraint -pin_names $in_pins -region left:[join $::env(PINS_IN) -]
    set_io_pin_constraint -pin_names $coef_pins -region right:[join $::env(PINS_COEF) -]
    set_io_pin_constraint -pin_names $hdr_pins -region right:[join $::env(PINS_HDR) -]
    set_io_pin_constraint -pin_names $south_pins -region bottom:[join $::env(PINS_SOUTH) -]

    # Each TopMetal1 strap has a via stack down to the Metal1 rail at the south
    # edge, whose Metal2 enclosure reaches the die edge, so south pins keep clear
    # of the strap columns.
    set strap_clearance 2.5
    set exclude {}
    for {set x $::env(TM1_OFFSET)} {$x < $::env(DIE_WIDTH)} {set x [expr {$x + $::env(TM1_PITCH)}]} {
        lappend exclude -exclude bottom:[expr {$x - $strap_clearance}]-[expr {$x + $strap_clearance}]
    }
    place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks {*}$exclude
}
write_pin_placement [file rootname $::env(STAGE_OUT)]_pins.tcl

# every macro legal
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "[$inst getName] lies outside the die"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    if {[llength $keepout] && [$box xMax] > [um $kx1] && [$box yMax] > [um $ky1]} {
        error "[$inst getName] reaches into the keep-out"
    }
}
write_db $::env(STAGE_OUT)
