#!/bin/sh
# Build and run the back datapath unit test
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=${OUT:-build/back/unit}
RTL=${RTL:-rtl}
mkdir -p $OUT
echo "build $OUT"
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN ${ASSERT---assert} -DFUNCTIONAL \
    --top-module dpc_back_tb --Mdir $OUT/obj ${LABELS:+-GLABELS=$LABELS} \
    tests/unit/control_kit.vlt tests/unit/dpc_back_tb.sv \
    $RTL/dpc_run_link.sv $RTL/dpc_label_table.sv $RTL/dpc_region_store.sv $RTL/dpc_close.sv $RTL/dpc_divider.sv \
    rtl/dpc_sram_run.sv rtl/dpc_sram_rec.sv rtl/dpc_clock_gate.sv \
    $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v >$OUT/build.log 2>&1 || { tail -30 $OUT/build.log; exit 1; }
echo "run"
$OUT/obj/Vdpc_back_tb | tee $OUT/run.log
grep -q "^BENCH PASS" $OUT/run.log
