#!/bin/sh
# Lint and synthesize the back half of the datapath
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/back
mkdir -p $OUT
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS="$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
           $KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
READ_LIBS="read_liberty -lib $LIB;"
for lib in $SRAM_LIBS; do
    READ_LIBS="$READ_LIBS read_liberty -lib $lib;"
done
WRAPPERS="rtl/dpc_sram_run.sv rtl/dpc_sram_rec.sv rtl/dpc_clock_gate.sv"

# lint a module with what it instantiates
lint_one() {
    top=$1
    shift
    echo "lint $top"
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL \
        tests/unit/control_kit.vlt "$@" $MODELS --top-module $top
}

# synthesize a module alone, assertions left out
synth_one() {
    top=$1
    shift
    echo "synth $top"
    yosys -q -l $OUT/synth_$top.log -p "$READ_LIBS read_slang --ignore-assertions $*; \
        hierarchy -top $top; synth -top $top -flatten; dfflibmap -liberty $LIB; \
        abc -D 8500 -liberty $LIB; opt_clean; stat -liberty $LIB; write_verilog -noattr $OUT/$top.v" >/dev/null
    grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$|Chip area" $OUT/synth_$top.log | tail -2
}

for top in ${TOPS:-dpc_divider dpc_close dpc_label_table dpc_region_store dpc_run_link}; do
    case $top in
        dpc_close) files="rtl/dpc_close.sv rtl/dpc_divider.sv" ;;
        dpc_run_link) files="rtl/dpc_run_link.sv rtl/dpc_label_table.sv $WRAPPERS" ;;
        dpc_region_store) files="rtl/dpc_region_store.sv $WRAPPERS" ;;
        *) files="rtl/$top.sv" ;;
    esac
    lint_one $top $files
    synth_one $top $files
done
echo "back lint done"
