#!/bin/sh
# Run the control unit tests four-state in Icarus
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/control/icarus
mkdir -p $OUT
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
status=0
for name in sram axil bist; do
    case $name in
        sram) FILES="rtl/dpc_sram_ring.sv rtl/dpc_sram_run.sv rtl/dpc_sram_rec.sv rtl/dpc_clock_gate.sv" ;;
        axil) FILES="rtl/dpc_axil_regs.sv rtl/dpc_reset_sync.sv rtl/dpc_sync.sv" ;;
        bist) FILES="rtl/dpc_tap.sv rtl/dpc_mbist.sv rtl/dpc_sync.sv rtl/dpc_reset_sync.sv rtl/dpc_sram_ring.sv
                     rtl/dpc_sram_run.sv rtl/dpc_sram_rec.sv rtl/dpc_clock_gate.sv" ;;
    esac
    echo "icarus $name"
    iverilog -g2012 -gno-specify -DFUNCTIONAL -s control_${name}_tb -o $OUT/$name.vvp \
        tests/unit/control_${name}_tb.sv $FILES $MODELS >$OUT/$name.build.log 2>&1 || { grep -v "sorry: ifnone" $OUT/$name.build.log | head; status=1; continue; }
    vvp -n $OUT/$name.vvp >$OUT/$name.log 2>&1 || true
    grep -E "ERROR|BENCH" $OUT/$name.log | head -5
    grep -q "^BENCH PASS" $OUT/$name.log || status=1
done
exit $status
