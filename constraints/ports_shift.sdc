# Ports in scan shift

# During shift the tester drives and samples every pin against clk_test, with
# the same 10 ns each way as the test access port.
set shift_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser patch_tready axil_awaddr[*] axil_awvalid
    axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready
    rst_core_n rst_axil_n rst_test_n scan_in[*]}]
set shift_outputs [get_ports {pix_tready patch_tdata[*] patch_tvalid patch_tlast patch_tuser axil_awready
    axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {pix_tdata[*] pix_tvalid pix_tuser patch_tready
    axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*]
    axil_arvalid axil_rready}]
set_load 0.010 [get_ports {pix_tready axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
    axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_load 0.020 [get_ports {patch_tdata[*] patch_tvalid patch_tlast patch_tuser}]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_test]
set_input_delay {*}$shift_clock -max 10.0 $shift_inputs
set_input_delay {*}$shift_clock -min 0.0 $shift_inputs
set_output_delay {*}$shift_clock -max 10.0 $shift_outputs
set_output_delay {*}$shift_clock -min 0.0 $shift_outputs
