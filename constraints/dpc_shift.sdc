# Scan shift mode

source constraints/clock_test.sdc

# Shift through the chains on clk_test alone. test_mode selects clk_test at
# every dpc_clock_mux and bypasses the reset synchronizers, and scan_en
# selects the scan data inputs and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ports_clock.sdc
source constraints/derates.sdc
source constraints/ports_tap.sdc
source constraints/ports_shift.sdc
