set_thread_count $::env(THREADS)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_ODB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
