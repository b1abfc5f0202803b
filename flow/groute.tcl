# Global routing

set stage groute
source flow/lib.tcl
open_stage place
set block [ord::get_db_block]
if {[llength $sdc_files]} {
    read_constraints
}

# signal layers and their derated capacity
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# route, keeping the overflow to report it; the router writes no report when nothing overflows
file delete -force $out_dir/groute_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $out_dir/groute_congestion.rpt
write_guides $out_dir/groute.guide

save_stage groute
