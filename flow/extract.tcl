set_thread_count $::env(THREADS)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_ODB)

# via resistance from the technology LEF
# The layout stages load the platform's RC estimates, which set every cut
# layer to a tenth of the kit's resistance in the database. Set the cuts back
# to the technology LEF's figures before extraction, as sign-off does.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "cut $layer $ohms ohm"
    }
}
close $lef

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
