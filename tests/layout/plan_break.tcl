# A copy of a routed database whose program-bank enable is no longer
# blocked by scan_en, for the planning script's self-test: the input of the
# enable gate behind both A_MEN pins that a scan_en buffer drives swaps its
# net with the gate's first other input. Writes BROKEN_ODB.
source flow/open.tcl
source flow/backend.tcl

proc single_input_driver {net} {
    set inst [[net_driver $net] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    list $inst $inputs
}
set bank0 ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_bank0.*" [$inst getName]]} {
        set bank0 $inst
    }
}
set net [[$bank0 findITerm A_MEN] getNet]
while 1 {
    lassign [single_input_driver $net] gate inputs
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
}
set moved ""
foreach iterm $inputs {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [string match scan_en_buffer* [[$driver getInst] getName]]} {
        set moved $iterm
        break
    }
}
if {$moved eq ""} {
    error "no input of [$gate getName] is driven by a scan_en buffer"
}
set other ""
foreach iterm $inputs {
    if {$iterm ne $moved} {
        set other $iterm
        break
    }
}
set scan_net [$moved getNet]
set other_net [$other getNet]
foreach net [list $scan_net $other_net] {
    $net setDoNotTouch 0
}
$moved disconnect
$other disconnect
$moved connect $other_net
$other connect $scan_net
puts "[$gate getName]: scan_en moved from [[$moved getMTerm] getName] to [[$other getMTerm] getName], and [$other_net getName] the other way"
write_db $::env(BROKEN_ODB)
