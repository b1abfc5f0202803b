# Detailed routing

set stage route
source flow/lib.tcl
open_stage groute

# route on the signal layers, keeping the router's violations
set_route_layers
detailed_route_with_antennas route

save_stage route
