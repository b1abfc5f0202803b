#!/bin/sh
# Build and run the SRAM wrapper unit test
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/control/sram_test
RTL=${RTL:-rtl}
mkdir -p $OUT
echo "build $OUT"
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --assert -DFUNCTIONAL \
    --top-module control_sram_tb --Mdir $OUT/obj \
    tests/unit/control_sram_tb.sv \
    $RTL/dpc_sram_ring.sv $RTL/dpc_sram_run.sv $RTL/dpc_sram_rec.sv $RTL/dpc_clock_gate.sv \
    $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v >$OUT/build.log 2>&1 || { tail -30 $OUT/build.log; exit 1; }
echo "run"
$OUT/obj/Vcontrol_sram_tb | tee $OUT/run.log
grep -q "^BENCH PASS" $OUT/run.log
