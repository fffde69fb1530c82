source flow/open.tcl

# every flip-flop becomes a scan flip-flop of the same name; the scan
# input loops back from its own output until the chains are stitched
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::env(SCAN_CELL)} continue
    if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    foreach pin {CLK D Q RESET_B} {
        if {![dict exists $connections $pin]} {
            error "$name has no net on $pin"
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
puts "scan flip-flops: $swapped"

# clock gates open under scan_en
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        puts "clock gate [$inst getName]: SCE moved to scan_en"
    }
}

# nothing of the old kind is left
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$master findMTerm D] ne "NULL" && [$master getName] ne $::env(SCAN_CELL)} {
        error "[$inst getName] ([$master getName]) was not swapped"
    }
}

write_db $::env(STAGE_OUT)
