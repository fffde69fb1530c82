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

# macros by master and instance path
set macro_plan {
    RM_IHPSG13_2P_512x32_c2_bm_bist u_fifo.*            0.00 1704.25 R0
    RM_IHPSG13_1P_512x64_c2_bm_bist u_fetch.u_bank1.*   0.00    0.00 MX
    RM_IHPSG13_1P_512x64_c2_bm_bist u_fetch.u_bank0.*   0.00  268.38 R0
    RM_IHPSG13_1P_256x64_c2_bm_bist u_lsu.u_count.*     0.00  479.72 MX
    RM_IHPSG13_1P_256x32_c2_bm_bist u_lsu.u_param.*  1063.68    0.00 MX
    RM_IHPSG13_1P_256x64_c2_bm_bist u_coef_asm.g_bank?0?.*  695.52  884.52 MX
    RM_IHPSG13_1P_256x64_c2_bm_bist u_coef_asm.g_bank?1?.*  695.52 1081.08 R0
}
set placed {}
foreach {master pattern x y orient} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$master $pattern matches [llength $found] instances"
    }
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

# rows clear of the macros and the keep-out
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
lassign $::env(KEEPOUT) kx1 ky1 kx2 ky2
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
set_io_pin_constraint -pin_names $in_pins -region left:1480-1690
set_io_pin_constraint -pin_names $coef_pins -region right:1006-1078
set_io_pin_constraint -pin_names $hdr_pins -region right:600-880
set_io_pin_constraint -pin_names $south_pins -region bottom:790-1057
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks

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
    if {[$box xMax] > [um $kx1] && [$box yMax] > [um $ky1]} {
        error "[$inst getName] reaches into the keep-out"
    }
}
write_db $::env(STAGE_OUT)
