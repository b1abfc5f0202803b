#!/bin/sh
# Lint and synthesize the whole top with the kit models
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/control
mkdir -p $OUT
RTL=$(ls rtl/*.sv | tr "\n" " ")
echo "lint dpc"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL tests/unit/control_kit.vlt $RTL \
    $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    --top-module dpc 2>&1 | tee $OUT/lint_dpc.log | grep -v "^- V\|^- Verilator" || true
if grep -q "%Warning\|%Error" $OUT/lint_dpc.log; then
    echo "lint dpc: findings"
    LINT=1
fi
echo "synth dpc"
yosys -l $OUT/synth_dpc.log -p "
    read_liberty -lib $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_slang $RTL
    synth -top dpc
    stat" >/dev/null
awk "/^[0-9]+\. Printing statistics/{f=1} f" $OUT/synth_dpc.log | grep -E "^ +[0-9]+ +(cells|RM_|sg13g2_|.check)"
[ -z "$LINT" ]
