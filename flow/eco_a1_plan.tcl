source flow/open.tcl
source flow/backend.tcl

# revision A1's change mapped onto the spares of revision A's routed layout
# The status reply's bit 26 becomes the truncation flag. The flag register
# is set by a symbol that reads past the slice's end (the window's
# underflow, which also sets the bitstream error flag) and by a
# configuration packet that ends a slice before its end mark, and is
# cleared by the status reply, as the error flag is. The packet's cut is
# pk_force_end, registered, while the window still takes the slice, and
# cut_off & discard at once when the program has left the slice with sync;
# revision A sets neither flag for the second, and A1 sets both:
#   cut   = cut_off & discard
#   flag  <= (flag & ~reply) | underflow | pk_force_end | cut
#   error <= error_next_of_revision_A | cut
# Each of the eight header-queue entries loads bit 26 from a hdr word or,
# for a status reply, from the flag.

proc plain {name} {
    string map {\\ {}} $name
}

set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [plain [$inst getName]] $inst
}

proc inst {name} {
    if {![dict exists $::by_name $name]} {
        error "no instance $name in revision A"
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
        error "[plain [$inst getName]] is $name, not $pattern: revision A's netlist is not the one this plan was made for"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {hypot($ax - $bx, $ay - $by) / $::dbu}
}

# nets of revision A
# The bitstream error flag's next state is NAND2(x, ~underflow), with
# ~underflow from an inverter, and its hold term is an AND-OR gate whose
# first pair is the flag and ~reply.
set error_flag [inst {u_bitstream.err_q$_DFF_PP0_}]
set error_next [net_driver [pin_net $error_flag D]]
set error_gate [$error_next getInst]
expect_master $error_gate sg13g2_nand2_*
set underflow_inverter [inst _42993_]
expect_master $underflow_inverter sg13g2_inv_*
if {[pin_net $underflow_inverter Y] ni [list [pin_net $error_gate A] [pin_net $error_gate B]]} {
    error "the underflow inverter does not feed the bitstream error flag"
}
set underflow [pin_net $underflow_inverter A]
set hold_gate [inst _28588_]
expect_master $hold_gate sg13g2_a22oi_*
if {[pin_net $hold_gate A1] ne [pin_net $error_flag Q]} {
    error "the bitstream error flag's hold term is not at _28588_/A1"
}
set reply_n [pin_net $hold_gate A2]
set limit $::env(FANOUT_LIMIT)
set error_next_net [pin_net $error_flag D]

# pk_force_end's next state is NOR2(discard, ~cut_off)
set force_register [inst {u_packet.pk_force_end$_DFF_PP0_}]
set force_end [pin_net $force_register Q]
set discard [pin_net [inst {u_packet.discard$_DFFE_PP0P_}] Q]
set force_gate [[net_driver [pin_net $force_register D]] getInst]
expect_master $force_gate sg13g2_nor2_*
set cut_off_n ""
foreach pin {A B} {
    set net [pin_net $force_gate $pin]
    if {$net ne $discard} {
        set cut_off_n $net
    }
}
if {$cut_off_n eq "" || ([pin_net $force_gate A] ne $discard && [pin_net $force_gate B] ne $discard)} {
    error "pk_force_end's next state is not NOR2(discard, ~cut_off)"
}

# spares by kind, unused
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_(\S+)$} [$inst getName] -> group index kind]} {
        dict lappend spares $kind $inst
    }
}
set used {}
proc nearest {kind target} {
    set best ""
    set best_distance 1e9
    foreach inst [dict get $::spares $kind] {
        if {$inst in $::used} continue
        set d [distance $inst $target]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no spare $kind is left"
    }
    lappend ::used $best
    list $best $best_distance
}
proc group_cell {group kind} {
    foreach inst [dict get $::spares $kind] {
        if {[regexp "^spare_${group}_" [$inst getName]] && $inst ni $::used} {
            lappend ::used $inst
            return $inst
        }
    }
    error "group $group has no free $kind"
}

# the flag register: the spare flip-flop nearest the underflow inverter, so
# that the tap on the window loop stays short; its gates nearest to it
lassign [nearest sdfrbpq_1 $underflow_inverter] flag flag_distance
set set_gate [lindex [nearest nor2_1 $flag] 0]
set set_nand [lindex [nearest nand2_1 $flag] 0]
set hold_gate_spare [lindex [nearest a21oi_1 $flag] 0]
set next_inverter [lindex [nearest inv_2 $flag] 0]

# ~reply drives its gates to the fanout limit in revision A, so the flag
# takes the reply itself, ahead of that net's inverter, through a spare one
set reply_inverter ""
if {[net_loads $reply_n] >= $limit} {
    set driver [[net_driver $reply_n] getInst]
    expect_master $driver sg13g2_inv_*
    set reply [pin_net $driver A]
    set reply_inverter [lindex [nearest inv_2 $flag] 0]
}

# the cut and the error flag's new input, nearest the error flag
set cut_inverter [lindex [nearest inv_2 $error_flag] 0]
set cut_nand [lindex [nearest nand2_1 $error_flag] 0]
set error_inverter [lindex [nearest inv_2 $error_flag] 0]
lassign [nearest nand2_1 $error_flag] error_nand error_distance

# the flag's fanout buffer, nearest the header queue entries
set entries {}
foreach entry {0 1 2 3 4 5 6 7} {
    lappend entries [inst "u_hdr_out.g_entry\[$entry\].value\[26\]\$_DFF_PP0_"]
}
set xs 0
set ys 0
foreach entry $entries {
    lassign [centre $entry] x y
    incr xs $x
    incr ys $y
}
set centre_x [expr {$xs / 8}]
set centre_y [expr {$ys / 8}]
set buffer ""
set buffer_distance 1e9
foreach inst [dict get $spares buf_4] {
    lassign [centre $inst] x y
    set d [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]
    if {$d < $buffer_distance} {
        set buffer $inst
        set buffer_distance $d
    }
}
lappend used $buffer

# scan: the flag joins the chain at a flip-flop on its own clock leaf, so
# both hops keep the skew of the chain's own hop there
set leaf [pin_net $flag CLK]
set hop ""
set hop_distance 1e9
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flag || [string match spare_* [$inst getName]]} continue
    if {[$inst findITerm SCD] eq "NULL"} continue
    set successor ""
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} continue
    foreach load [[$q getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} {
            set successor $load
        }
    }
    if {$successor eq ""} continue
    set d [distance $inst $flag]
    if {$d < $hop_distance} {
        set hop $inst
        set hop_successor $successor
        set hop_distance $d
    }
}
if {$hop eq ""} {
    error "no chained flip-flop shares the flag's clock leaf"
}

# the change list
set out [open $::env(CHANGE_LIST) w]
# joins on the nets of revision A, against the fanout limit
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
line "# revision A1: status reply bit 26 is the truncation flag"
line "# made on the spare cells of revision A's routed layout by flow/eco_a1_plan.tcl;"
line "# flow/eco_a1.tcl applies it. cut INSTANCE PIN takes a pin off its net,"
line "# join NET INSTANCE PIN puts it on a net (new nets are created)."
line ""
line "# the cut of a slice that the program has left with sync ([format %.0f $error_distance] um from the error flag)"
line "# cut_n = NAND2(cut_off, discard), cut_off = INV(~cut_off)"
foreach {inst pin} [list $cut_inverter A $cut_nand A $cut_nand B] {
    line cut [name $inst] $pin
}
line join [$cut_off_n getName] [name $cut_inverter] A "   # ~cut_off: a configuration packet before the end mark"
line join a1_cut_off [name $cut_inverter] Y
line join a1_cut_off [name $cut_nand] A
line join [$discard getName] [name $cut_nand] B "   # discard: the program has left the slice"
line join a1_cut_n [name $cut_nand] Y
line ""
line "# the bitstream error flag (status bit 31) also takes the cut"
line "# error <= NAND2(INV(error_next), cut_n)"
foreach {inst pin} [list $error_inverter A $error_nand A $error_nand B $error_flag D] {
    line cut [name $inst] $pin
}
line join [$error_next_net getName] [name $error_inverter] A "   # revision A's next state of the error flag"
line join a1_error_next_n [name $error_inverter] Y
line join a1_error_next_n [name $error_nand] A
line join a1_cut_n [name $error_nand] B
line join a1_error_next [name $error_nand] Y
line join a1_error_next [name $error_flag] D
line ""
line "# the flag register, a spare scan flip-flop ([format %.0f $flag_distance] um from the underflow inverter)"
line "# flag <= INV(A21OI(flag, ~reply, NAND2(NOR2(underflow, pk_force_end), cut_n)))"
foreach {inst pin} [list $flag D $flag SCD $set_gate A $set_gate B $set_nand A $set_nand B \
        $hold_gate_spare A1 $hold_gate_spare A2 $hold_gate_spare B1 $next_inverter A $buffer A] {
    line cut [name $inst] $pin
}
line join [$underflow getName] [name $set_gate] A "   # underflow: a symbol reads past the slice's end"
line join [$force_end getName] [name $set_gate] B "   # pk_force_end: a configuration packet ends the slice"
line join a1_truncation_set_n [name $set_gate] Y
line join a1_truncation_set_n [name $set_nand] A
line join a1_cut_n [name $set_nand] B
line join a1_truncation_set [name $set_nand] Y
line join a1_truncation [name $hold_gate_spare] A1
if {$reply_inverter eq ""} {
    line join [$reply_n getName] [name $hold_gate_spare] A2 "   # ~reply: the status reply clears the flag"
} else {
    line cut [name $reply_inverter] A
    line join [$reply getName] [name $reply_inverter] A "   # reply: the status reply clears the flag"
    line join a1_reply_n [name $reply_inverter] Y
    line join a1_reply_n [name $hold_gate_spare] A2
}
line join a1_truncation_set [name $hold_gate_spare] B1
line join a1_truncation_next_n [name $hold_gate_spare] Y
line join a1_truncation_next_n [name $next_inverter] A
line join a1_truncation_next [name $next_inverter] Y
line join a1_truncation_next [name $flag] D
line join a1_truncation [name $flag] Q
line ""
line "# the flag's fanout to the header queue ([format %.0f $buffer_distance] um from the entries' centre)"
line join a1_truncation [name $buffer] A
line join a1_truncation_buffered [name $buffer] X
line ""
line "# each header-queue entry loads bit 26 from the hdr word or, for a status reply, from the flag"
line "# bit26 <= MUX2(S = ~hdr_here, A0 = hdr_here & hdr bit 26, A1 = flag); ~hdr_here is the entry's bit 32 input"
set entry 0
foreach register $entries {
    lassign [nearest mux2_1 $register] mux mux_distance
    set old [pin_net $register D]
    set select [pin_net [inst "u_hdr_out.g_entry\[$entry\].value\[32\]\$_DFF_PP0_"] D]
    line "# entry $entry ([format %.0f $mux_distance] um)"
    foreach pin {A0 A1 S} {
        line cut [name $mux] $pin
    }
    line cut [name $register] D
    line join [$old getName] [name $mux] A0
    line join a1_truncation_buffered [name $mux] A1
    line join [$select getName] [name $mux] S
    line join a1_entry${entry}_bit26 [name $mux] X
    line join a1_entry${entry}_bit26 [name $register] D
    incr entry
}
line ""
line "# scan: the flag joins the chain between [plain [name $hop]] and [plain [name [$hop_successor getInst]]] ([format %.0f $hop_distance] um, one clock leaf)"
line cut [name [$hop_successor getInst]] SCD
line join [[pin_net $hop Q] getName] [name $flag] SCD
line join a1_truncation [name [$hop_successor getInst]] SCD
close $out

foreach {name count} $joined {
    set loads [expr {[net_loads [$block findNet $name]] + $count}]
    if {$loads > $limit} {
        error "net $name would drive $loads loads, over the fanout limit of $limit"
    }
}

puts "spare cells used: [llength $used]"
foreach inst $used {
    puts "  [name $inst] [[$inst getMaster] getName]"
}
