source flow/open.tcl
source flow/backend.tcl

# revision A2's change mapped onto the spares left on revision A1's routed
# layout. Each program bank gets its own enable:
#   may_redirect = e_jump | e_branch[0] | e_branch[1] | e_branch[2] | e_branch[3]
#   read0  = running & (~next_pc[9] | ~f2_pc[9] | may_redirect)
#   read1  = running & (next_pc[9] | f2_pc[9] | may_redirect)
#   write0 = pk_prog_we & ~pk_prog_addr[9]
#   write1 = pk_prog_we & pk_prog_addr[9]
#   A_MEN  = enable & (readk | writek)
# where enable is revision A's gated enable of both banks, (running |
# pk_prog_we) & ~scan_en, so each bank's new enable keeps A's block by
# scan_en and no scan_en net takes a load.

proc plain {name} {
    string map {\\ {}} $name
}

set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [plain [$inst getName]] $inst
}

proc inst {name} {
    if {![dict exists $::by_name $name]} {
        error "no instance $name in revision A1"
    }
    dict get $::by_name $name
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[plain [$inst getName]]/$pin has no net"
    }
    $iterm getNet
}

proc expect_master {inst pattern} {
    set name [[$inst getMaster] getName]
    if {![string match $pattern $name]} {
        error "[plain [$inst getName]] is $name, not $pattern: revision A1's netlist is not the one this plan was made for"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_to {inst point} {
    lassign [centre $inst] ax ay
    lassign $point bx by
    expr {hypot($ax - $bx, $ay - $by) / $::dbu}
}

proc mean_point {insts} {
    set xs 0
    set ys 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr xs $x
        incr ys $y
    }
    list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

proc q_net {name} {
    pin_net [inst $name] Q
}

# registers of revision A
set jump [q_net {u_decode.e_jump$_DFF_PP0_}]
set branches {}
foreach bit {0 1 2 3} {
    lappend branches [q_net "u_decode.e_branch\[$bit\]\$_DFF_PP0_"]
}
set next_pc [q_net {u_fetch.next_pc[9]$_DFFE_PP0P_}]
set f2_pc [q_net {u_fetch.f2_pc[9]$_DFFE_PP0P_}]
set write [q_net {u_packet.pk_prog_we$_DFF_PP0_}]
set write_address [q_net {u_packet.pk_prog_addr[9]$_DFFE_PP0P_}]

# ~running is NAND2B(core_in_sync, ~core_halted); the halt flag resets to
# one, so its register holds the inverse
set halted_n [q_net {u_fetch.core_halted$_DFFE_PP1P_}]
set in_sync [q_net {u_fetch.core_in_sync$_DFFE_PP0P_}]
set running_n ""
foreach iterm [$halted_n getITerms] {
    set gate [$iterm getInst]
    if {![string match sg13g2_nand2b_* [[$gate getMaster] getName]]} continue
    if {[pin_net $gate B] eq $halted_n && [pin_net $gate A_N] eq $in_sync} {
        set running_n [pin_net $gate Y]
    }
}
if {$running_n eq ""} {
    error "no NAND2B(core_in_sync, ~core_halted) gives ~running"
}

# both banks' A_MEN share one net, driven through two inverters from A's
# gated enable, an A21OI whose B1 is a scan_en buffer
set bank0 [inst u_fetch.u_bank0.g_512x64.u_macro]
set bank1 [inst u_fetch.u_bank1.g_512x64.u_macro]
set enable_pins [pin_net $bank0 A_MEN]
if {[pin_net $bank1 A_MEN] ne $enable_pins} {
    error "the program banks' A_MEN are not on one net"
}
set last_inverter [[net_driver $enable_pins] getInst]
expect_master $last_inverter sg13g2_inv_*
set first_inverter [[net_driver [pin_net $last_inverter A]] getInst]
expect_master $first_inverter sg13g2_inv_*
set enable [pin_net $first_inverter A]
set enable_gate [[net_driver $enable] getInst]
expect_master $enable_gate sg13g2_a21oi_*
if {![string match scan_en_buffer* [[[net_driver [pin_net $enable_gate B1]] getInst] getName]]} {
    error "A's bank enable is not blocked by scan_en at [plain [$enable_gate getName]]/B1"
}
if {[llength [$enable getITerms]] != 2} {
    error "A's gated bank enable [$enable getName] has loads other than [plain [$first_inverter getName]]"
}
if {[llength [[pin_net $first_inverter Y] getITerms]] != 2 || [llength [$enable_pins getITerms]] != 3} {
    error "the inverters on the bank enable drive other loads"
}

# spares by kind, left unused by A1
set a1_used {}
set in [open eco/a1/change_list.txt]
foreach line [split [read $in] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    foreach word $words {
        if {[string match spare_* $word]} {
            dict set a1_used $word 1
        }
    }
}
close $in
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_(\S+)$} [$inst getName] -> group index kind] && ![dict exists $a1_used [$inst getName]]} {
        dict lappend spares $kind $inst
    }
}
set used {}
proc nearest {kind point} {
    set best ""
    set best_distance 1e9
    foreach inst [dict get $::spares $kind] {
        if {$inst in $::used} continue
        set d [distance_to $inst $point]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no spare $kind is left"
    }
    lappend ::used $best
    return $best
}

# may-redirect beside E's flags, the bank terms beside A's enable gate
set flags [list [inst {u_decode.e_jump$_DFF_PP0_}]]
foreach bit {0 1 2 3} {
    lappend flags [inst "u_decode.e_branch\[$bit\]\$_DFF_PP0_"]
}
set flag_point [mean_point $flags]
set gate_point [centre $enable_gate]
set jump_nor [nearest nor2_1 $flag_point]
set branch_nor [nearest nor2_1 $flag_point]
set redirect_nand [nearest nand2_1 $flag_point]
set redirect_nor [nearest nor2_1 $flag_point]
set low_nor [nearest nor2_1 $gate_point]
set high_nand [nearest nand2_1 $gate_point]
set high_inverter [nearest inv_2 $gate_point]
set read1_gate [nearest a21oi_1 $gate_point]
set read0_gate [nearest a21oi_1 $gate_point]
set write1_mux [nearest mux2_1 $gate_point]
set write0_xor [nearest xor2_1 $gate_point]
set term1_mux [nearest mux2_1 $gate_point]
set term0_mux [nearest mux2_1 $gate_point]
set enable1_mux [nearest mux2_1 $gate_point]
set enable0_mux [nearest mux2_1 $gate_point]

# bank 0 keeps A's two inverters, whose last one stands in the fetch
# channel beside both pins; bank 1 gets a spare BUF4 where A's route turns
# round bank 0 and a spare BUF4 nearest its pin
set men1_point [pin_centre [$bank1 findITerm A_MEN]]
set men0_point [pin_centre [$bank0 findITerm A_MEN]]
set turn_buffer [nearest buf_4 [centre $first_inverter]]
set pin_buffer [nearest buf_4 $men1_point]

# the change list
set out [open $::env(CHANGE_LIST) w]
set joined {}
proc line {args} {
    puts $::out [join $args " "]
    if {[lindex $args 0] eq "join"} {
        set net [$::block findNet [lindex $args 1]]
        if {$net ne "NULL"} {
            dict incr ::joined [$net getName]
        }
    }
}
proc name {inst} {
    $inst getName
}
proc cut_inputs {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            line cut [name $inst] [[$iterm getMTerm] getName]
        }
    }
}
proc um {value} {
    format %.0f $value
}
line "# revision A2: each program bank is enabled only when it may be read or is written"
line "# made on the spare cells of revision A1's routed layout by flow/eco_a2_plan.tcl;"
line "# flow/eco_a1.tcl applies it. cut INSTANCE PIN takes a pin off its net,"
line "# join NET INSTANCE PIN puts it on a net (new nets are created)."
line ""
line "# may_redirect_n = NOR2(NAND2(NOR2(e_jump, e_branch0), NOR2(e_branch1, e_branch2)), e_branch3)"
foreach inst [list $jump_nor $branch_nor $redirect_nand $redirect_nor] {
    line "# [name $inst] [um [distance_to $inst $flag_point]] um from E's flags"
    cut_inputs $inst
}
line join [$jump getName] [name $jump_nor] A
line join [[lindex $branches 0] getName] [name $jump_nor] B
line join a2_jump_branch0_n [name $jump_nor] Y
line join [[lindex $branches 1] getName] [name $branch_nor] A
line join [[lindex $branches 2] getName] [name $branch_nor] B
line join a2_branch12_n [name $branch_nor] Y
line join a2_jump_branch0_n [name $redirect_nand] A
line join a2_branch12_n [name $redirect_nand] B
line join a2_jump_branch012 [name $redirect_nand] Y
line join a2_jump_branch012 [name $redirect_nor] A
line join [[lindex $branches 3] getName] [name $redirect_nor] B
line join a2_may_redirect_n [name $redirect_nor] Y
line ""
line "# read1 = A21OI(NOR2(next_pc9, f2_pc9), may_redirect_n, ~running)"
line "# read0 = A21OI(INV(NAND2(next_pc9, f2_pc9)), may_redirect_n, ~running)"
foreach inst [list $low_nor $read1_gate $high_nand $high_inverter $read0_gate] {
    line "# [name $inst] [um [distance_to $inst $gate_point]] um from A's enable gate"
    cut_inputs $inst
}
line join [$next_pc getName] [name $low_nor] A
line join [$f2_pc getName] [name $low_nor] B
line join a2_fetch_low [name $low_nor] Y
line join a2_fetch_low [name $read1_gate] A1
line join a2_may_redirect_n [name $read1_gate] A2
line join [$running_n getName] [name $read1_gate] B1
line join a2_read1 [name $read1_gate] Y
line join [$next_pc getName] [name $high_nand] A
line join [$f2_pc getName] [name $high_nand] B
line join a2_fetch_high_n [name $high_nand] Y
line join a2_fetch_high_n [name $high_inverter] A
line join a2_fetch_high [name $high_inverter] Y
line join a2_fetch_high [name $read0_gate] A1
line join a2_may_redirect_n [name $read0_gate] A2
line join [$running_n getName] [name $read0_gate] B1
line join a2_read0 [name $read0_gate] Y
line ""
line "# write1 = MUX2(S = addr9, A0 = addr9, A1 = we), write0 = XOR2(write1, we)"
foreach inst [list $write1_mux $write0_xor] {
    line "# [name $inst] [um [distance_to $inst $gate_point]] um from A's enable gate"
    cut_inputs $inst
}
line join [$write_address getName] [name $write1_mux] S
line join [$write_address getName] [name $write1_mux] A0
line join [$write getName] [name $write1_mux] A1
line join a2_write1 [name $write1_mux] X
line join a2_write1 [name $write0_xor] A
line join [$write getName] [name $write0_xor] B
line join a2_write0 [name $write0_xor] X
line ""
line "# termk = MUX2(S = readk, A0 = writek, A1 = readk), enablek = MUX2(S = enable, A0 = enable, A1 = termk)"
foreach inst [list $term1_mux $term0_mux $enable1_mux $enable0_mux] {
    line "# [name $inst] [um [distance_to $inst $gate_point]] um from A's enable gate"
    cut_inputs $inst
}
foreach bank {1 0} term_mux [list $term1_mux $term0_mux] enable_mux [list $enable1_mux $enable0_mux] {
    line join a2_read$bank [name $term_mux] S
    line join a2_write$bank [name $term_mux] A0
    line join a2_read$bank [name $term_mux] A1
    line join a2_term$bank [name $term_mux] X
    line join [$enable getName] [name $enable_mux] S
    line join [$enable getName] [name $enable_mux] A0
    line join a2_term$bank [name $enable_mux] A1
    line join a2_enable$bank [name $enable_mux] X
}
line ""
line "# bank 0 through A's inverters ([um [distance_to $last_inverter $men0_point]] um from its pin); bank 1 leaves their net"
line cut [name $first_inverter] A
line join a2_enable0 [name $first_inverter] A
line cut [name $bank1] A_MEN
line ""
line "# bank 1 through two spare BUF4s, [um [distance_to $turn_buffer [centre $first_inverter]]] um from A's first inverter and [um [distance_to $pin_buffer $men1_point]] um from its pin"
cut_inputs $turn_buffer
cut_inputs $pin_buffer
line join a2_enable1 [name $turn_buffer] A
line join a2_enable1_turn [name $turn_buffer] X
line join a2_enable1_turn [name $pin_buffer] A
line join a2_bank1_men [name $pin_buffer] X
line join a2_bank1_men [name $bank1] A_MEN
close $out

set limit $::env(FANOUT_LIMIT)
foreach {name count} $joined {
    set loads [expr {[net_loads [$block findNet $name]] + $count}]
    if {$loads > $limit} {
        error "net $name would drive $loads loads, over the fanout limit of $limit"
    }
}

puts "spare cells used: [llength $used]"
foreach inst $used {
    lassign [centre $inst] x y
    puts [format "  %-24s %-16s at %7.1f %7.1f um, %5.0f um from bank 0's A_MEN, %5.0f um from bank 1's" \
        [name $inst] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [distance_to $inst $men0_point] [distance_to $inst $men1_point]]
}
