source flow/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps are cut around the keep-out, where the outline has one, by a
# TopMetal1 obstruction that is taken away again once the grid is built,
# since the block must not draw in that corner on any layer.
set keepout $::env(KEEPOUT)
set cuts {}
if {[llength $keepout]} {
    lassign $keepout kx1 ky1 kx2 ky2
    lappend cuts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
        [um $kx1] [um $ky1] [um $kx2] [um $ky2]]
}

# The via stacks from a TopMetal1 strap down to the rails take Metal2 to
# Metal5 tracks in a column. In revision A's window between the nonzero-count
# memory and coefficient bank 0, through which every west-to-east net
# passes, that column overflowed Metal5, so the strap is cut across the
# window (TM1_GAP "window"); the rails there are fed from the straps on
# either side. TM1_GAP may instead name a box (x1 y1 x2 y2, um), or be
# empty for no gap.
set gap $::env(TM1_GAP)
if {$gap eq "window"} {
    set window_below [macro_box u_lsu.u_count.*]
    set window_above [macro_box u_coef_asm.g_bank?0?.*]
    set gap_box [list [$window_above xMin] [$window_below yMax] [$window_below xMax] [$window_above yMin]]
} elseif {[llength $gap] == 4} {
    set gap_box [lmap value $gap { um $value }]
} elseif {[llength $gap]} {
    error "TM1_GAP is neither window nor a box: $gap"
} else {
    set gap_box {}
}
if {[llength $gap_box]} {
    lappend cuts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] {*}$gap_box]
    puts "TopMetal1 gap: [lmap value $gap_box { expr {$value / double($::dbu)} }]"
}

# rails and top straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) \
    -pitch $::env(TM1_PITCH) -offset $::env(TM1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram straps over the Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_SRAM_WIDTH) \
    -pitch $::env(M5_SRAM_PITCH) -offset [expr {$::env(M5_SRAM_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins
foreach cut $cuts {
    odb::dbObstruction_destroy $cut
}

# the supply pins are the TopMetal1 straps alone (pdngen would also make
# pins of the rails and sram straps that end on the die edge)
set top [[ord::get_db_tech] findLayer TopMetal1]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $top [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

# nothing of the grid in the keep-out or on TopMetal2
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[llength $keepout] && [$box xMax] > [um $kx1] && [$box yMax] > [um $ky1]} {
                error "[$net getName] has a shape in the keep-out at [$box xMin] [$box yMin]"
            }
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                error "[$net getName] has a shape on TopMetal2"
            }
        }
    }
}

check_supplies
write_db $::env(STAGE_OUT)
