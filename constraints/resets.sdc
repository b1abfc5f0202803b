# Asynchronous resets

# With test_mode = 0 each raw reset reaches only its synchronizers and the TAP,
# which absorb its arrival. Bound the path to one core period instead of timing
# it against a clock, and drop the hold check, which a synchronizer makes moot.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_axil_n rst_test_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n rst_test_n}]
