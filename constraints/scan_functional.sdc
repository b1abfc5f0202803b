# Scan ports outside shift

# With scan_en = 0 the chains' scan data pins are deselected, yet still carry
# setup checks. scan_in and scan_out have no clock in this mode, so bound them
# as asynchronous pins to one core period and drop their hold checks.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 8.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
