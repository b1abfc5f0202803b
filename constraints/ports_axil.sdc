# AXI4-Lite slave

set control_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
    axil_araddr[*] axil_arvalid axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
    axil_rresp[*] axil_rvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $control_inputs
set_load 0.010 $control_outputs

source /opt/signoff/sdc.tcl
set control_clock [at_mean_arrival clk_axil]
set_input_delay {*}$control_clock -max 7.6 $control_inputs
set_input_delay {*}$control_clock -min 0.0 $control_inputs
set_output_delay {*}$control_clock -max 7.6 $control_outputs
set_output_delay {*}$control_clock -min 0.0 $control_outputs
