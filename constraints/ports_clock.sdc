# Clock and test pins

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_axil clk_test}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_axil_n rst_test_n test_mode scan_en scan_in[*]}]
set_load 0.010 [get_ports {scan_out[*]}]
