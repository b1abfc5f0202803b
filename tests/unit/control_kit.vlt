`verilator_config
// silence the kit models, not the design
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
