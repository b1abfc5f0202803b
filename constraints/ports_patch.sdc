# Patch output

set patch_inputs [get_ports patch_tready]
set patch_outputs [get_ports {patch_tdata[*] patch_tvalid patch_tlast patch_tuser}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $patch_inputs
set_load 0.020 $patch_outputs

source /opt/signoff/sdc.tcl
set patch_clock [at_mean_arrival clk_core]
set_input_delay {*}$patch_clock -max 4.25 $patch_inputs
set_input_delay {*}$patch_clock -min 0.0 $patch_inputs
set_output_delay {*}$patch_clock -max 4.25 $patch_outputs
set_output_delay {*}$patch_clock -min 0.0 $patch_outputs
