proc stop_on {what text} {
    if {[string trim $text] ne ""} {
        puts $text
        error "$what"
    }
}

set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach slow $::env(MACRO_SLOW_LIBS) fast $::env(MACRO_FAST_LIBS) {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}

if {[info exists netlist]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $::env(DESIGN)
} else {
    read_db $::env(STAGE_IN)
}

# a constraint that names nothing stops the stage
with_output_to_variable sdc_log { read_sdc $::env(FUNC_SDC) }
puts $sdc_log
foreach line [split $sdc_log \n] {
    if {[regexp {not found|matches nothing|no match} $line]} {
        error "constraint names nothing: $line"
    }
}
source $::env(RC_TCL)
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# every supply pin on a net of its own kind
proc check_supplies {} {
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$open < 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach name {VDD VSS} {
        with_output_to_variable grid_log { check_power_grid -net $name }
        puts $grid_log
        if {[regexp -nocase {unconnected|not connected|error} $grid_log]} {
            error "$name grid is not connected"
        }
    }
}

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return [$inst getBBox]
        }
    }
    error "no macro matches $pattern"
}
