source flow/open.tcl
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# the floorplan check routes the macros and pins alone
if {$::env(ROUTE_CHECK_STRIP)} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
        }
    }
}

foreach {layer share} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -allow_congestion -congestion_report_file $reports/$::env(ROUTE_CHECK_NAME)_congestion.rpt -verbose
