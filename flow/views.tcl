set_thread_count $::env(THREADS)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_ODB)

# one corner in this session, so the view keeps its own clock-to-output
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
