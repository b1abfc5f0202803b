# Pixel input

set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser}]
set pixel_outputs [get_ports pix_tready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $pixel_inputs
set_load 0.010 $pixel_outputs

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_core]
set_input_delay {*}$pixel_clock -max 3.4 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 3.4 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs
