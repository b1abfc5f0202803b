# Detailed routing

set stage route
source flow/lib.tcl
open_stage groute

# route on the signal layers, keeping the router's violations
set_routing_layers -signal $min_signal_layer-$max_signal_layer
detailed_route -droute_end_iter $route_end_iteration -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/route_antennas.rpt
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
    set channel [open $out_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
progress "$violations routing violations left"

save_stage route
