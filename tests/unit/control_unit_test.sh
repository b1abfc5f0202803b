#!/bin/sh
# Build and run one control unit test: control_unit_test.sh NAME (axil, bist)
set -e
NAME=$1
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
RTL=${RTL:-rtl}
OUT=build/control/${NAME}_test${SUFFIX:-}
mkdir -p $OUT
case $NAME in
    axil) FILES="$RTL/dpc_axil_regs.sv $RTL/dpc_reset_sync.sv $RTL/dpc_sync.sv" ;;
    bist) FILES="$RTL/dpc_tap.sv $RTL/dpc_mbist.sv $RTL/dpc_sync.sv $RTL/dpc_reset_sync.sv
                 $RTL/dpc_sram_ring.sv $RTL/dpc_sram_run.sv $RTL/dpc_sram_rec.sv $RTL/dpc_clock_gate.sv" ;;
    *) echo "unknown test $NAME"; exit 1 ;;
esac
echo "build $OUT"
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --assert -DFUNCTIONAL \
    --top-module control_${NAME}_tb --Mdir $OUT/obj \
    tests/unit/control_${NAME}_tb.sv $FILES \
    $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v >$OUT/build.log 2>&1 || { tail -30 $OUT/build.log; exit 1; }
echo "run"
$OUT/obj/Vcontrol_${NAME}_tb $PLUSARGS | tee $OUT/run.log
grep -q "^BENCH PASS" $OUT/run.log
