#!/bin/sh
# Build and run the front datapath unit testbench, every test by default
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=${OUT:-build/front/sim}
RTL=${RTL:-rtl}
mkdir -p $OUT
echo "build $OUT"
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --assert -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module dpc_front_tb --Mdir $OUT/obj \
    tests/unit/dpc_front_tb.sv \
    $RTL/dpc_pixel_in.sv $RTL/dpc_ring.sv $RTL/dpc_ring_bank.sv $RTL/dpc_run_extract.sv $RTL/dpc_crop.sv \
    $RTL/dpc_sram_ring.sv $RTL/dpc_clock_gate.sv \
    $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v >$OUT/build.log 2>&1 || {
    tail -30 $OUT/build.log
    echo "FAIL (build)"
    exit 1
}

failed=0
run_one() {
    name=$1
    shift
    echo "run $name"
    $OUT/obj/Vdpc_front_tb "$@" >$OUT/$name.log 2>&1
    if grep -q "^BENCH PASS" $OUT/$name.log && ! grep -q "ERROR" $OUT/$name.log; then
        grep -E "worst header|link drops|stale rows|extracted in" $OUT/$name.log
        echo "$name PASS"
    else
        grep -E "ERROR|BENCH FAIL" $OUT/$name.log | head -10
        echo "$name FAIL"
        failed=1
    fi
}

if [ $# -gt 0 ]; then
    run_one single "$@"
else
    run_one basic +test=basic
    run_one backpressure +test=backpressure
    run_one hold +test=hold
    run_one stall_fifo +test=stall +stall_line=10
    run_one stall_dense +test=stall +stall_line=29 +stall_length=2400
    run_one stall_count +test=stall +stall_line=30 +stall_length=2000
    run_one number +test=number
fi

if [ $failed -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
    exit 1
fi
