# Flow constraints

source constraints/clocks.sdc
source constraints/clock_test.sdc

# Time the functional clocks through every dpc_clock_mux, as the func mode does.
set_case_analysis 0 [get_ports test_mode]

source constraints/ports_clock.sdc
source constraints/derates.sdc
source constraints/ports_pix.sdc
source constraints/ports_patch.sdc
source constraints/ports_axil.sdc
source constraints/ports_tap.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/scan_functional.sdc

# The flow leaves scan_en free, so that placement buffers the scan enable and
# repair sees the shift paths too; the sign-off modes hold it by case analysis.
# Bound it like an asynchronous pin to one core period and drop its hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
