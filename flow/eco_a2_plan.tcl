source flow/open.tcl
source flow/backend.tcl

# revision A2's change mapped onto the spares left on a routed layout:
# revision A1's for A2 itself, and B's, C's or D's for their steppings B1,
# C1 and D1. Each program bank gets its own enable:
#   may_redirect = e_jump | e_branch[0] | e_branch[1] | e_branch[2] | e_branch[3]
#   read0  = running & (~next_pc[9] | ~f2_pc[9] | may_redirect)
#   read1  = running & (next_pc[9] | f2_pc[9] | may_redirect)
#   write0 = pk_prog_we & ~pk_prog_addr[9]
#   write1 = pk_prog_we & pk_prog_addr[9]
#   A_MEN  = enable & (readk | writek)
# where enable is the base's gated enable of both banks, (running |
# pk_prog_we) & ~scan_en, so each bank's new enable keeps the block by
# scan_en and no scan_en net takes a load.
#
# The base's cells are found by function and connection, not by name: the
# registers by the nets that their Q pins drive, the enable gate as the
# first gate behind both A_MEN pins, and the running term as the net of
# the enable gate's cone whose function, read from the Liberty, makes the
# enable (running | pk_prog_we) & ~scan_en. The spares are the base's
# spare cells less those that USED_SPARES names, and each must be open.
#
#   STEPPING      the stepping's name (A2, B1, C1, D1); new nets take it as prefix
#   BASE          the revision whose routed layout is read (A1, B, C, D)
#   CELLS_OF      the revision whose cells the base's enable gate is (A, C, D)
#   USED_SPARES   change lists whose spares the base already uses
#   CHANGE_LIST   the change list written

set stepping $::env(STEPPING)
set base $::env(BASE)
set cells_of $::env(CELLS_OF)
set prefix [string tolower $stepping]

proc plain {name} {
    string map {\\ {}} $name
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[plain [$inst getName]]/$pin has no net"
    }
    $iterm getNet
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

# the register whose Q pin drives the net of an RTL signal
proc sequential {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}
proc register_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "revision $::base has no net $name"
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![sequential [$driver getInst]]} {
        error "net $name of revision $::base is not driven by a register"
    }
    return $net
}
proc register_of {net} {
    [net_driver $net] getInst
}

# registers of the base
set jump [register_net u_decode.e_jump]
set branches {}
foreach bit {0 1 2 3} {
    lappend branches [register_net "u_decode.e_branch\[$bit\]"]
}
set next_pc [register_net {u_fetch.next_pc[9]}]
set f2_pc [register_net {u_fetch.f2_pc[9]}]
set write [register_net u_packet.pk_prog_we]
set write_address [register_net {u_packet.pk_prog_addr[9]}]

# cell functions from the Liberty, as Tcl expressions of their input pins
set functions {}
proc output_function {master pin} {
    set key "$master/$pin"
    if {![dict exists $::functions $key]} {
        set text ""
        foreach lib_pin [get_lib_pins */$master/$pin] {
            set text [get_property $lib_pin function]
            break
        }
        if {$text eq ""} {
            error "the Liberty gives no function for $master/$pin"
        }
        set expression [string map {* " && " + " || " ^ " ^ "} $text]
        dict set ::functions $key [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$v(\1)}]
    }
    dict get $::functions $key
}

# the combinational cone behind a net, to registers and ports
proc cone {net} {
    set leaves {}
    set gates {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set driver [net_driver $current]
        if {$driver eq ""} {
            if {[llength [$current getBTerms]] == 0} {
                error "net [$current getName] in the enable's cone has no driver"
            }
            dict set leaves [$current getName] $current
            continue
        }
        set inst [$driver getInst]
        if {[sequential $inst]} {
            dict set leaves [$current getName] $current
            continue
        }
        dict set gates [$current getName] $current
        if {[dict size $gates] > 200} {
            error "the enable's cone passes 200 gates"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                if {[$iterm getNet] eq "NULL"} {
                    error "[plain [$inst getName]]/[[$iterm getMTerm] getName] in the enable's cone is open"
                }
                lappend todo [$iterm getNet]
            }
        }
    }
    list $leaves $gates
}

# the value of a net of the cone for leaf values in ::leaf_value
proc value {net} {
    set name [$net getName]
    if {[dict exists $::leaf_value $name]} {
        return [dict get $::leaf_value $name]
    }
    if {[dict exists $::net_value $name]} {
        return [dict get $::net_value $name]
    }
    set driver [net_driver $net]
    set inst [$driver getInst]
    array set v {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set v([[$iterm getMTerm] getName]) [value [$iterm getNet]]
        }
    }
    set result [expr [output_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]]
    set result [expr {$result ? 1 : 0}]
    dict set ::net_value $name $result
    return $result
}
# each net's truth table over the leaves, as a string of 0s and 1s
proc truth_tables {leaves nets} {
    set names [dict keys $leaves]
    set tables {}
    for {set row 0} {$row < (1 << [llength $names])} {incr row} {
        set ::leaf_value {}
        set ::net_value {}
        set bit 0
        foreach name $names {
            dict set ::leaf_value $name [expr {($row >> $bit) & 1}]
            incr bit
        }
        foreach net $nets {
            dict append tables [$net getName] [value $net]
        }
    }
    return $tables
}

# both banks' A_MEN share one net, driven through an even number of
# buffers or inverters from the base's gated enable, the first gate of more
# than one input behind them
proc macro_of_bank {bank} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*u_bank$bank.*" [plain [$inst getName]]]} {
            return $inst
        }
    }
    error "revision $::base has no program bank $bank"
}
set bank0 [macro_of_bank 0]
set bank1 [macro_of_bank 1]
set enable_pins [pin_net $bank0 A_MEN]
if {[pin_net $bank1 A_MEN] ne $enable_pins} {
    error "the program banks' A_MEN are not on one net"
}
set chain {}
set net $enable_pins
set inversions 0
while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "net [$net getName] on the bank enable has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} break
    set function [output_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    if {[string match {!*} $function]} {
        incr inversions
    }
    set chain [linsert $chain 0 $inst]
    set net [[lindex $inputs 0] getNet]
}
if {[llength $chain] == 0 || $inversions % 2} {
    error "the bank enable is not driven through an even number of buffers or inverters"
}
set enable $net
set enable_gate $inst
set first_inverter [lindex $chain 0]
set last_inverter [lindex $chain end]
if {[llength [$enable getITerms]] != 2} {
    error "the base's gated bank enable [$enable getName] has loads other than [plain [$first_inverter getName]]"
}
foreach inst [lrange $chain 0 end-1] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] != 2} {
            error "the cells on the bank enable drive other loads"
        }
    }
}
if {[llength [$enable_pins getITerms]] != 3} {
    error "the bank enable's last net drives other loads"
}

# the enable's function: with scan_en high it is low; with pk_prog_we high
# and scan_en low it is high; otherwise it is the running term, whose
# inverse must be a net of the cone that neither input reaches
lassign [cone $enable] leaves gates
set scan_en ""
dict for {name leaf} $leaves {
    foreach bterm [$leaf getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
            set scan_en $leaf
        }
    }
}
if {$scan_en eq "" || ![dict exists $leaves [$write getName]]} {
    error "the enable's cone does not reach both scan_en and pk_prog_we: [dict keys $leaves]"
}
set names [dict keys $leaves]
set scan_bit [lsearch $names [$scan_en getName]]
set write_bit [lsearch $names [$write getName]]
set tables [truth_tables $leaves [dict values $gates]]
set enable_table [dict get $tables [$enable getName]]
set running_table ""
for {set row 0} {$row < [string length $enable_table]} {incr row} {
    set scan [expr {($row >> $scan_bit) & 1}]
    set we [expr {($row >> $write_bit) & 1}]
    set bit [string index $enable_table $row]
    if {$scan && $bit} {
        error "the bank enable is not blocked by scan_en"
    }
    if {!$scan && $we && !$bit} {
        error "the bank enable is low on a program write"
    }
    # the running term's inverse, or '-' where the term is not seen
    append running_table [expr {($scan || $we) ? "-" : ($bit ? 0 : 1)}]
}
set running_n ""
set best_loads 1e9
foreach name [lsort [dict keys $gates]] {
    set table [dict get $tables $name]
    if {![string match [string map {- ?} $running_table] $table]} continue
    # the term must not depend on scan_en or pk_prog_we
    set independent 1
    for {set row 0} {$row < [string length $table]} {incr row} {
        foreach bit [list $scan_bit $write_bit] {
            if {[string index $table $row] ne [string index $table [expr {$row ^ (1 << $bit)}]]} {
                set independent 0
            }
        }
    }
    if {!$independent} continue
    set net [dict get $gates $name]
    set loads [net_loads $net]
    if {$loads < $best_loads} {
        set running_n $net
        set best_loads $loads
    }
}
if {$running_n eq ""} {
    error "no net of the enable's cone is the inverse of its running term"
}
set running_leaves {}
foreach name $names {
    if {$name ni [list [$scan_en getName] [$write getName]]} {
        lappend running_leaves $name
    }
}
puts "enable gate [plain [$enable_gate getName]] ([[$enable_gate getMaster] getName]) on [$enable getName], through [llength $chain] cells to both A_MEN"
puts "running term inverse [$running_n getName] ([net_loads $running_n] loads), of registers on [join $running_leaves {, }]"

# spares by kind, left unused by the base
set base_used {}
foreach file $::env(USED_SPARES) {
    set in [open $file]
    foreach line [split [read $in] \n] {
        set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        foreach word $words {
            if {[string match spare_* $word]} {
                dict set base_used $word 1
            }
        }
    }
    close $in
}
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_(\S+)$} [$inst getName] -> group index kind] && ![dict exists $base_used [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
                error "spare [$inst getName] drives a load in revision $base, but USED_SPARES does not name it"
            }
        }
        dict lappend spares $kind $inst
    }
}
set used {}
proc nearest_free {kind point} {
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
    return $best
}
proc nearest {kind point} {
    set best [nearest_free $kind $point]
    if {$best eq ""} {
        error "no spare $kind is left"
    }
    lappend ::used $best
    return $best
}

# A stepping whose enable paths failed on the first mapping names other
# spares in SPARE_CHOICES, a line each: ROLE SPARE, or keep_chain 0|1, with
# the reason after '#'. The role redirect_buffer adds a spare BUF4 that
# drives may_redirect_n's long wire; without it the last NOR2 drives it.
# The roles read0_buffer and read1_buffer do the same for each read term.
# The role tap:NET gives a register's net a spare BUF4 for its new loads,
# as the fanout limit does, where the new loads would slow its transition.
set choices {}
set choice_reasons {}
if {[info exists ::env(SPARE_CHOICES)] && $::env(SPARE_CHOICES) ne ""} {
    set in [open $::env(SPARE_CHOICES)]
    foreach text [split [read $in] \n] {
        set reason [string trim [join [lrange [split $text #] 1 end] #]]
        set words [regexp -all -inline {\S+} [lindex [split $text #] 0]]
        if {[llength $words] == 0} continue
        if {[llength $words] != 2 || $reason eq ""} {
            error "SPARE_CHOICES: '$text' is not ROLE VALUE # REASON"
        }
        dict set choices [lindex $words 0] [lindex $words 1]
        dict set choice_reasons [lindex $words 0] $reason
    }
    close $in
}
set roles {jump_nor branch_nor redirect_nand redirect_nor redirect_buffer read0_buffer read1_buffer low_nor high_nand high_inverter
           read1_gate read0_gate write1_mux write0_xor term1_mux term0_mux enable1_mux enable0_mux
           turn_buffer pin_buffer bank0_buffer keep_chain}
foreach role [dict keys $choices] {
    if {$role ni $roles && ![string match tap:* $role]} {
        error "SPARE_CHOICES: no role $role"
    }
}
set chosen {}
proc pick {role kind point} {
    if {![dict exists $::choices $role]} {
        return [nearest $kind $point]
    }
    set name [dict get $::choices $role]
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![string match "spare_*_$kind" $name]} {
        error "SPARE_CHOICES: $role takes a spare $kind, not $name"
    }
    if {$inst ni [dict get $::spares $kind] || $inst in $::used} {
        error "SPARE_CHOICES: $name is used already"
    }
    lappend ::used $inst
    dict set ::chosen $name $role
    return $inst
}
proc how {inst} {
    if {[dict exists $::chosen [$inst getName]]} {
        return ", chosen for its paths: [dict get $::choice_reasons [dict get $::chosen [$inst getName]]]"
    }
    return ""
}

# may-redirect beside E's flags, the bank terms beside the base's enable gate
set flags [list [register_of $jump]]
foreach branch $branches {
    lappend flags [register_of $branch]
}
set flag_point [mean_point $flags]
set gate_point [centre $enable_gate]
set jump_nor [pick jump_nor nor2_1 $flag_point]
set branch_nor [pick branch_nor nor2_1 $flag_point]
set redirect_nand [pick redirect_nand nand2_1 $flag_point]
set redirect_nor [pick redirect_nor nor2_1 $flag_point]
set low_nor [pick low_nor nor2_1 $gate_point]
set high_nand [pick high_nand nand2_1 $gate_point]
set high_inverter [pick high_inverter inv_2 $gate_point]
set read1_gate [pick read1_gate a21oi_1 $gate_point]
set read0_gate [pick read0_gate a21oi_1 $gate_point]
set write1_mux [pick write1_mux mux2_1 $gate_point]
set write0_xor [pick write0_xor xor2_1 $gate_point]
set term1_mux [pick term1_mux mux2_1 $gate_point]
set term0_mux [pick term0_mux mux2_1 $gate_point]
set enable1_mux [pick enable1_mux mux2_1 $gate_point]
set enable0_mux [pick enable0_mux mux2_1 $gate_point]
set redirect_buffer ""
if {[dict exists $choices redirect_buffer]} {
    set redirect_buffer [pick redirect_buffer buf_4 $flag_point]
}
foreach bank {1 0} {
    set read_buffer($bank) ""
    if {[dict exists $choices read${bank}_buffer]} {
        set read_buffer($bank) [pick read${bank}_buffer buf_4 $gate_point]
    }
}

# Bank 0 keeps the base's chain, sized by the base's repair for both pins,
# as in A2, where the chain's last cell stands within 100 um of bank 0's
# pin; otherwise bank 0 gets the free spare BUF4 nearest its pin, and the
# chain, left on the base's enable, drives no pin. Bank 1 gets the free
# spare BUF4 nearest its pin. Where the straight line from a bank's enable
# gate to its pin's BUF4 crosses a macro, the route must go round it, and a
# second spare BUF4 stands by the chain's first cell, where the base's own
# route goes round.
set men_point(0) [pin_centre [$bank0 findITerm A_MEN]]
set men_point(1) [pin_centre [$bank1 findITerm A_MEN]]
set bank_macro(0) $bank0
set bank_macro(1) $bank1
proc crosses_macro {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max(1, int(hypot($x1 - $x0, $y1 - $y0) / (5 * $::dbu)))}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
            set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}
set chain_distance [distance_to $last_inverter $men_point(0)]
set keep_chain [expr {$chain_distance <= 100}]
if {[dict exists $choices keep_chain]} {
    set keep_chain [dict get $choices keep_chain]
}
set turn_buffer ""
if {[crosses_macro [centre $enable1_mux] [centre [nearest_free buf_4 $men_point(1)]]]} {
    set turn_buffer [pick turn_buffer buf_4 [centre $first_inverter]]
}
set pin_buffer [pick pin_buffer buf_4 $men_point(1)]
if {!$keep_chain} {
    set bank0_buffer [pick bank0_buffer buf_4 $men_point(0)]
    if {[crosses_macro [centre $enable0_mux] [centre $bank0_buffer]]} {
        error "bank 0's enable gate and its pin's BUF4 lie on either side of a macro"
    }
}
set chain_kinds {}
foreach inst $chain {
    dict set chain_kinds [regsub {^sg13g2_([a-z]+).*} [[$inst getMaster] getName] {\1}] 1
}
switch -- [dict keys $chain_kinds] {
    inv {set chain_kind inverter}
    buf {set chain_kind buffer}
    default {set chain_kind cell}
}

# the change list, kept as lines until the tapped nets are counted
set lines {}
set joined {}
proc line {args} {
    lappend ::lines [join $args " "]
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
line "# revision $stepping: each program bank is enabled only when it may be read or is written"
line "# made on the spare cells of revision $base's routed layout by flow/eco_a2_plan.tcl;"
line "# flow/eco_a1.tcl applies it. cut INSTANCE PIN takes a pin off its net,"
line "# join NET INSTANCE PIN puts it on a net (new nets are created)."
line ""
line "# may_redirect_n = NOR2(NAND2(NOR2(e_jump, e_branch0), NOR2(e_branch1, e_branch2)), e_branch3)"
foreach inst [list $jump_nor $branch_nor $redirect_nand $redirect_nor] {
    line "# [name $inst] [um [distance_to $inst $flag_point]] um from E's flags[how $inst]"
    cut_inputs $inst
}
line join [$jump getName] [name $jump_nor] A
line join [[lindex $branches 0] getName] [name $jump_nor] B
line join ${prefix}_jump_branch0_n [name $jump_nor] Y
line join [[lindex $branches 1] getName] [name $branch_nor] A
line join [[lindex $branches 2] getName] [name $branch_nor] B
line join ${prefix}_branch12_n [name $branch_nor] Y
line join ${prefix}_jump_branch0_n [name $redirect_nand] A
line join ${prefix}_branch12_n [name $redirect_nand] B
line join ${prefix}_jump_branch012 [name $redirect_nand] Y
line join ${prefix}_jump_branch012 [name $redirect_nor] A
line join [[lindex $branches 3] getName] [name $redirect_nor] B
if {$redirect_buffer eq ""} {
    line join ${prefix}_may_redirect_n [name $redirect_nor] Y
} else {
    line join ${prefix}_may_redirect_n_near [name $redirect_nor] Y
    line "# [name $redirect_buffer] drives may_redirect_n to both read gates[how $redirect_buffer]"
    cut_inputs $redirect_buffer
    line join ${prefix}_may_redirect_n_near [name $redirect_buffer] A
    line join ${prefix}_may_redirect_n [name $redirect_buffer] X
}
line ""
line "# read1 = A21OI(NOR2(next_pc9, f2_pc9), may_redirect_n, ~running)"
line "# read0 = A21OI(INV(NAND2(next_pc9, f2_pc9)), may_redirect_n, ~running)"
foreach inst [list $low_nor $read1_gate $high_nand $high_inverter $read0_gate] {
    line "# [name $inst] [um [distance_to $inst $gate_point]] um from ${cells_of}'s enable gate[how $inst]"
    cut_inputs $inst
}
line join [$next_pc getName] [name $low_nor] A
line join [$f2_pc getName] [name $low_nor] B
line join ${prefix}_fetch_low [name $low_nor] Y
line join ${prefix}_fetch_low [name $read1_gate] A1
line join ${prefix}_may_redirect_n [name $read1_gate] A2
line join [$running_n getName] [name $read1_gate] B1
line join ${prefix}_read1[expr {$read_buffer(1) eq "" ? "" : "_near"}] [name $read1_gate] Y
line join [$next_pc getName] [name $high_nand] A
line join [$f2_pc getName] [name $high_nand] B
line join ${prefix}_fetch_high_n [name $high_nand] Y
line join ${prefix}_fetch_high_n [name $high_inverter] A
line join ${prefix}_fetch_high [name $high_inverter] Y
line join ${prefix}_fetch_high [name $read0_gate] A1
line join ${prefix}_may_redirect_n [name $read0_gate] A2
line join [$running_n getName] [name $read0_gate] B1
line join ${prefix}_read0[expr {$read_buffer(0) eq "" ? "" : "_near"}] [name $read0_gate] Y
foreach bank {1 0} {
    if {$read_buffer($bank) ne ""} {
        line "# [name $read_buffer($bank)] drives read$bank to bank $bank's gates[how $read_buffer($bank)]"
        cut_inputs $read_buffer($bank)
        line join ${prefix}_read${bank}_near [name $read_buffer($bank)] A
        line join ${prefix}_read$bank [name $read_buffer($bank)] X
    }
}
line ""
line "# write1 = MUX2(S = addr9, A0 = addr9, A1 = we), write0 = XOR2(write1, we)"
foreach inst [list $write1_mux $write0_xor] {
    line "# [name $inst] [um [distance_to $inst $gate_point]] um from ${cells_of}'s enable gate[how $inst]"
    cut_inputs $inst
}
line join [$write_address getName] [name $write1_mux] S
line join [$write_address getName] [name $write1_mux] A0
line join [$write getName] [name $write1_mux] A1
line join ${prefix}_write1 [name $write1_mux] X
line join ${prefix}_write1 [name $write0_xor] A
line join [$write getName] [name $write0_xor] B
line join ${prefix}_write0 [name $write0_xor] X
line ""
line "# termk = MUX2(S = readk, A0 = writek, A1 = readk), enablek = MUX2(S = enable, A0 = enable, A1 = termk)"
foreach inst [list $term1_mux $term0_mux $enable1_mux $enable0_mux] {
    line "# [name $inst] [um [distance_to $inst $gate_point]] um from ${cells_of}'s enable gate[how $inst]"
    cut_inputs $inst
}
foreach bank {1 0} term_mux [list $term1_mux $term0_mux] enable_mux [list $enable1_mux $enable0_mux] {
    line join ${prefix}_read$bank [name $term_mux] S
    line join ${prefix}_write$bank [name $term_mux] A0
    line join ${prefix}_read$bank [name $term_mux] A1
    line join ${prefix}_term$bank [name $term_mux] X
    line join [$enable getName] [name $enable_mux] S
    line join [$enable getName] [name $enable_mux] A0
    line join ${prefix}_term$bank [name $enable_mux] A1
    line join ${prefix}_enable$bank [name $enable_mux] X
}
line ""
if {$keep_chain} {
    line "# bank 0 through ${cells_of}'s ${chain_kind}s ([um $chain_distance] um from its pin); bank 1 leaves their net"
    line cut [name $first_inverter] A
    line join ${prefix}_enable0 [name $first_inverter] A
    line cut [name $bank1] A_MEN
} else {
    if {[dict exists $choices keep_chain]} {
        set why "[dict get $choice_reasons keep_chain]"
    } else {
        set why "${cells_of}'s last $chain_kind stands [um $chain_distance] um from it, over 100 um"
    }
    line "# bank 0 through a spare BUF4 [um [distance_to $bank0_buffer $men_point(0)]] um from its pin[how $bank0_buffer]"
    line "# ${cells_of}'s ${chain_kind}s stay on its enable and drive no pin: $why"
    cut_inputs $bank0_buffer
    line cut [name $bank0] A_MEN
    line cut [name $bank1] A_MEN
    line join ${prefix}_enable0 [name $bank0_buffer] A
    line join ${prefix}_bank0_men [name $bank0_buffer] X
    line join ${prefix}_bank0_men [name $bank0] A_MEN
}
line ""
if {$turn_buffer ne ""} {
    line "# bank 1 through two spare BUF4s, [um [distance_to $turn_buffer [centre $first_inverter]]] um from ${cells_of}'s first $chain_kind and [um [distance_to $pin_buffer $men_point(1)]] um from its pin[how $pin_buffer]"
    cut_inputs $turn_buffer
    cut_inputs $pin_buffer
    line join ${prefix}_enable1 [name $turn_buffer] A
    line join ${prefix}_enable1_turn [name $turn_buffer] X
    line join ${prefix}_enable1_turn [name $pin_buffer] A
} else {
    line "# bank 1 through a spare BUF4 [um [distance_to $pin_buffer $men_point(1)]] um from its pin[how $pin_buffer]"
    cut_inputs $pin_buffer
    line join ${prefix}_enable1 [name $pin_buffer] A
}
line join ${prefix}_bank1_men [name $pin_buffer] X
line join ${prefix}_bank1_men [name $bank1] A_MEN

# a tapped net that would pass the fanout limit gives its new loads to a
# spare BUF4 nearest its driver
set limit $::env(FANOUT_LIMIT)
foreach {name count} $joined {
    set net [$block findNet $name]
    set loads [net_loads $net]
    set tap_role "tap:[plain $name]"
    set chosen_tap [dict exists $choices $tap_role]
    if {$loads + $count <= $limit && !$chosen_tap} continue
    if {$loads + 1 > $limit} {
        error "net $name already drives $loads loads, and a buffer would pass the fanout limit of $limit"
    }
    set driver [[net_driver $net] getInst]
    set buffer [pick $tap_role buf_4 [centre $driver]]
    set tap ${prefix}_[string map {\[ "" \] "" . _} [lindex [split [plain $name] .] end]]_tap
    set rewritten {}
    foreach text $lines {
        set words [split $text " "]
        if {[lindex $words 0] eq "join" && [lindex $words 1] eq $name} {
            set text [join [lreplace $words 1 1 $tap] " "]
        }
        lappend rewritten $text
    }
    set lines $rewritten
    lappend lines ""
    if {$chosen_tap} {
        lappend lines "# [plain $name]'s $count new loads take a spare BUF4 [um [distance_to $buffer [centre $driver]]] um from [plain [$driver getName]][how $buffer]"
    } else {
        lappend lines "# [plain $name] drives $loads loads, over the fanout limit of $limit with its $count new ones: they take a spare BUF4 [um [distance_to $buffer [centre $driver]]] um from [plain [$driver getName]]"
    }
    lappend lines "cut [name $buffer] A"
    lappend lines "join $name [name $buffer] A"
    lappend lines "join $tap [name $buffer] X"
    dict set joined $name 1
    dict set joined $tap $count
}
foreach {name count} $joined {
    set net [$block findNet $name]
    set loads [expr {($net eq "NULL" ? 0 : [net_loads $net]) + $count}]
    if {$loads > $limit} {
        error "net $name would drive $loads loads, over the fanout limit of $limit"
    }
}

# each spare's distances from the terms' registers and both pins; A2's
# committed list, made before this table, has it in the plan's log only
set distances {}
lappend distances [format "# %-22s %-16s %9s %9s %9s %9s %9s %9s" spare cell E_flags next_pc9 f2_pc9 wr_addr9 A_MEN_0 A_MEN_1]
foreach inst $used {
    lappend distances [format "# %-22s %-16s %9s %9s %9s %9s %9s %9s" [name $inst] [[$inst getMaster] getName] \
        [um [distance_to $inst $flag_point]] [um [distance_to $inst [centre [register_of $next_pc]]]] \
        [um [distance_to $inst [centre [register_of $f2_pc]]]] [um [distance_to $inst [centre [register_of $write_address]]]] \
        [um [distance_to $inst $men_point(0)]] [um [distance_to $inst $men_point(1)]]]
}
if {[info exists ::env(DISTANCE_TABLE)] && $::env(DISTANCE_TABLE)} {
    lappend lines ""
    lappend lines "# spares used, and their distances in um from the centre of E's five flags, from the"
    lappend lines "# registers of next_pc\[9\], f2_pc\[9\] and pk_prog_addr\[9\], and from each bank's A_MEN pin"
    lappend lines {*}$distances
}

set out [open $::env(CHANGE_LIST) w]
puts $out [join $lines \n]
close $out

puts "spare cells used: [llength $used]"
puts [join $distances \n]
