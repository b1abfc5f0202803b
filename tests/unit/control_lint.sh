#!/bin/sh
# Lint and synthesize the control files with the kit models
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/control
mkdir -p $OUT
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
LIBS="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
      $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
      $KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
READ_LIBS=""
for lib in $LIBS; do
    READ_LIBS="$READ_LIBS read_liberty -lib $lib;"
done

# module: its own files
lint_one() {
    top=$1
    shift
    echo "lint $top"
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL \
        tests/unit/control_kit.vlt "$@" $MODELS --top-module $top
    echo "synth $top"
    yosys -q -l $OUT/synth_$top.log -p "$READ_LIBS read_slang $*; synth -top $top; stat" >/dev/null
    grep -A3 "cells$" $OUT/synth_$top.log | head -2
}

for top in ${TOPS:-dpc_tap dpc_mbist dpc_axil_regs dpc_sync dpc_reset_sync dpc_clock_gate dpc_clock_mux dpc_sram_ring dpc_sram_run dpc_sram_rec}; do
    case $top in
        dpc_sram_*) lint_one $top rtl/$top.sv rtl/dpc_clock_gate.sv ;;
        dpc_reset_sync) lint_one $top rtl/$top.sv rtl/dpc_sync.sv ;;
        dpc_tap) lint_one $top rtl/$top.sv rtl/dpc_sync.sv ;;
        dpc_mbist) lint_one $top rtl/$top.sv rtl/dpc_sync.sv ;;
        *) lint_one $top rtl/$top.sv ;;
    esac
done
echo "control lint done"
