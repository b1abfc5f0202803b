#!/bin/sh
# Lint and synthesize the front modules, with cell counts at the slow corner
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/front/synth
mkdir -p $OUT
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CELLS=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RING="rtl/dpc_ring.sv rtl/dpc_ring_bank.sv rtl/dpc_sram_ring.sv rtl/dpc_clock_gate.sv"

# module: its own files
check_one() {
    top=$1
    shift
    echo "lint $top"
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL \
        tests/unit/control_kit.vlt "$@" $MODELS --top-module $top
    echo "synth $top"
    yosys -q -l $OUT/$top.log -p "read_liberty -lib $CELLS; read_liberty -lib $SRAM;
        read_slang --top $top $*; hierarchy -top $top; synth -top $top -flatten;
        dfflibmap -liberty $CELLS; abc -liberty $CELLS; opt_clean; stat -liberty $CELLS" >/dev/null
    grep -E "^ +[0-9]+ +cells$|Chip area" $OUT/$top.log | tail -2
}

for top in ${TOPS:-dpc_pixel_in dpc_run_extract dpc_crop dpc_ring_bank dpc_ring}; do
    case $top in
        dpc_ring*) check_one $top $RING ;;
        *) check_one $top rtl/$top.sv rtl/dpc_clock_gate.sv ;;
    esac
done
echo "front lint done"
