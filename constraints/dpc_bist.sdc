# Memory BIST mode

source constraints/clocks.sdc
source constraints/clock_test.sdc

# Select the functional clocks and data inputs, one clock at every dpc_clock_mux.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST holds the datapath, so the macros' functional ports are idle and only
# their BIST ports are timed here.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ ?_MEN"]

source constraints/ports_clock.sdc
source constraints/derates.sdc
source constraints/ports_pix.sdc
source constraints/ports_patch.sdc
source constraints/ports_axil.sdc
source constraints/ports_tap.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/scan_functional.sdc
