# Global routing

set stage groute
source flow/lib.tcl
set timed [expr {[llength $sdc_files] > 0}]
set source_stage [expr {$timed ? "cts" : "place"}]
open_stage $source_stage [expr {$timed ? $repair_corners : "slow"}]
set block [ord::get_db_block]
if {$timed} {
    set ::clock_tree_built 1
    read_constraints
}

# signal layers and their derated capacity
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# route, keeping the overflow to report it; the router writes no report when nothing overflows
file delete -force $out_dir/groute_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $out_dir/groute_congestion.rpt

# repair antennas with diodes and report what is left
if {$timed} {
    repair_antennas $antenna_diode -iterations $antenna_iterations
    check_placement -verbose
    global_connect
    check_antennas -report_file $out_dir/groute_antennas.rpt
}
write_guides $out_dir/groute.guide

# report timing on the global routes at both corners
if {$timed} {
    estimate_parasitics -global_routing
    report_tns
    report_wns
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
    foreach corner $repair_corners {
        progress "[timing_summary $corner]"
    }
}

save_stage groute
