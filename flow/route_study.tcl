source flow/open.tcl
set out $::env(STUDY_OUT)
file mkdir $out

foreach {layer share} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# the router writes its congestion report only where edges are over
file delete $out/congestion.rpt
global_route -allow_congestion -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
