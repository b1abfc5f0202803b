# Test access port

# The tester drives TMS and TDI and samples TDO on rising TCK edges. Its
# 25 MHz interface gets 10 ns each way, which leaves a slow pad and board
# three quarters of the period.
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports tap_tdo]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tap_inputs
set_load 0.010 $tap_outputs

source /opt/signoff/sdc.tcl
set tap_clock [at_mean_arrival clk_test]
set_input_delay {*}$tap_clock -max 10.0 $tap_inputs
set_input_delay {*}$tap_clock -min 0.0 $tap_inputs

# TDO is launched by the falling edge inside the block, so this rising-edge
# budget leaves it half a period less 10 ns.
set_output_delay {*}$tap_clock -max 10.0 $tap_outputs
set_output_delay {*}$tap_clock -min 0.0 $tap_outputs
