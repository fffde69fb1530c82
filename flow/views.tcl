set_thread_count $::env(THREADS)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_ODB)
read_spef $::env(VIEW_SPEF)

# constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from that
# port, so the set_driving_cell lines of the mode's SDC are skipped here. The
# chip's own drivers take their place.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell ""
rename set_driving_cell_of_sdc set_driving_cell

# one corner in this session, so the view keeps its own clock-to-output
if {[info exists ::env(VIEW_LIB)]} {
    write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
    write_sdc -digits 4 $::env(VIEW_SDC_OUT)
}
