#!/bin/sh
# Screen logic depth of the front modules at the slow corner (no wires, inputs at time 0)
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/front/timing
mkdir -p $OUT
CELLS=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RING="rtl/dpc_ring.sv rtl/dpc_ring_bank.sv rtl/dpc_sram_ring.sv rtl/dpc_clock_gate.sv"

for top in ${TOPS:-dpc_pixel_in dpc_run_extract dpc_crop dpc_ring}; do
    case $top in
        dpc_ring*) files=$RING ;;
        *) files="rtl/$top.sv rtl/dpc_clock_gate.sv" ;;
    esac
    echo "synth $top"
    yosys -q -l $OUT/$top.synth.log -p "read_liberty -lib $CELLS; read_liberty -lib $SRAM;
        read_slang --top $top $files; hierarchy -top $top; synth -top $top -flatten; chformal -remove;
        dfflibmap -liberty $CELLS; abc -D 8500 -liberty $CELLS; opt_clean; hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO;
        write_verilog -noattr $OUT/$top.v" >/dev/null
    cat > $OUT/$top.tcl <<TCL
read_liberty $CELLS
read_liberty $SRAM
read_verilog $OUT/$top.v
link_design $top
create_clock -name clk -period 8.5 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
report_checks -path_delay max -group_path_count 1 -format end -endpoint_path_count 1
report_checks -path_delay max -fields {fanout} -digits 2 -group_path_count 12 -unique_paths_to_endpoint
report_tns
TCL
    echo "sta $top"
    sta -no_init -exit $OUT/$top.tcl > $OUT/$top.sta.log 2>&1 || { tail -20 $OUT/$top.sta.log; exit 1; }
    grep -E "slack|data arrival" $OUT/$top.sta.log | head -3
done
