source flow/open.tcl

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order through bands of the given height
proc snake {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc first_stage {inst} {
    return [string match {*.first_stage*} [$inst getName]]
}

# flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk_core clk_stream}} {
        error "[$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
}
set stream_flops [dict get $domains clk_stream]
set core_flops [dict get $domains clk_core]
puts "scan flops: [llength $stream_flops] clk_stream, [llength $core_flops] clk_core"

# chain 0 takes clk_stream; chains 1 to 7 share clk_core in vertical slices
set band [um 40]
set chains [list [snake $stream_flops $band]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [snake [lrange $by_x $first $last] $band]
}

# no chain ends on a synchronizer's first stage
set ordered {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0 && [first_stage [lindex $chain $index]]} {incr index -1} {}
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    if {$index != $end} {
        set keep [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $keep
    }
    lappend ordered $chain
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max(0, min([um $::env(DIE_WIDTH)] - [um 20], [$box xMin]))}]
    $inst setLocation $x [expr {[$box yMin] + [um 5]}]
    $inst setPlacementStatus PLACED
}

# stitch: scan_in[i], a test_mode gate, the chain, another gate, scan_out[i];
# the gates hold both ports still in functional mode, so it times no path
# from or to them
set gate_master [[ord::get_db] findMaster $::env(SCAN_GATE)]
set test_mode [port_net test_mode]
set index 0
foreach chain $ordered {
    set gate [odb::dbInst_create $block $gate_master "scan_in_gate_$index"]
    [$gate findITerm A] connect [port_net "scan_in\[$index\]"]
    [$gate findITerm B] connect $test_mode
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$gate findITerm X] connect $previous
    place_near $gate [$block findBTerm "scan_in\[$index\]"]
    foreach inst $chain {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $previous
        set previous [output_net $inst]
    }

    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    set out [odb::dbNet_create $block "scan_out_$index"]
    $bterm connect $out
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $out
    place_near $gate $bterm

    puts "chain $index: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}

# ties left with nothing to drive
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# buffer trees of scan_en and the resets: a buffer for every group of
# nearby loads, and another level above them while the groups are many
proc buffer_level {net loads group prefix} {
    set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
    set inputs {}
    set ordered [snake [lmap iterm $loads { $iterm getInst }] [um 60]]
    set by_inst {}
    foreach iterm $loads { dict lappend by_inst [$iterm getInst] $iterm }
    set pins {}
    foreach inst $ordered {
        foreach iterm [dict get $by_inst $inst] { lappend pins $iterm }
    }
    set buffers {}
    for {set first 0} {$first < [llength $pins]} {incr first $group} {
        set members [lrange $pins $first [expr {$first + $group - 1}]]
        set number [llength $buffers]
        set buffer [odb::dbInst_create $::block $master "${prefix}_$number"]
        set below [odb::dbNet_create $::block "${prefix}_net_$number"]
        set xs 0
        set ys 0
        foreach iterm $members {
            lassign [centre [$iterm getInst]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            $iterm disconnect
            $iterm connect $below
        }
        [$buffer findITerm X] connect $below
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend buffers [$buffer findITerm A]
    }
    return $buffers
}

set limit $::env(FANOUT_LIMIT)
set scan_enable [port_net scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set level 0
while {[llength $loads] > $limit} {
    set loads [buffer_level $scan_enable $loads $limit "scan_en_buffer_$level"]
    incr level
}
puts "scan_en tree: $level levels added, [llength $loads] loads on the port"

# Each domain's reset reaches every flip-flop of the domain. The repair
# after placement buffered it as one long net, with a third more cells
# than a tree by place needs.
set reset_nets {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[llength [$net getITerms]] > $limit + 1 && $net ni $reset_nets} {
        lappend reset_nets $net
    }
}
set index 0
foreach net $reset_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set count [llength $loads]
    set level 0
    while {[llength $loads] > $limit} {
        set loads [buffer_level $net $loads $limit "reset_buffer_${index}_$level"]
        incr level
    }
    puts "reset tree [$net getName]: $count loads, $level levels added"
    incr index
}

write_db $::env(STAGE_OUT)
