# Functional mode

source constraints/clocks.sdc
source constraints/clock_test.sdc

# Select the functional clocks and data inputs. Case analysis on test_mode
# passes exactly one clock through every dpc_clock_mux, so no generated
# clock is needed at the mux outputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The macros' BIST ports are idle outside BIST, which the bist mode times.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ *_BIST_MEN"]

source constraints/ports_clock.sdc
source constraints/derates.sdc
source constraints/ports_pix.sdc
source constraints/ports_patch.sdc
source constraints/ports_axil.sdc
source constraints/ports_tap.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/scan_functional.sdc
