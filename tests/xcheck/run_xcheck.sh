#!/bin/sh
# Four-state check of the control outputs after reset, on a netlist
#
# Usage: tests/xcheck/run_xcheck.sh [NETLIST]   (default build/flow/synth.v)
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/synth.v}
out=${XCHECK_OUT:-build/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
if [ ! -f "$netlist" ]; then
    echo "xcheck: netlist $netlist not found"
    echo "XCHECK FAIL"
    exit 1
fi

echo "xcheck: building $netlist with Icarus"
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s dpc_xcheck_tb -o "$out/xcheck.vvp" \
        tests/xcheck/dpc_xcheck_tb.sv "$netlist" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        > "$out/build.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/build.log" | head -10
    echo "XCHECK FAIL"
    exit 1
fi

echo "xcheck: running"
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
grep -E "^(xcheck|ERROR)" "$out/run.log"
if [ "$(tail -n 5 "$out/run.log" | grep -c '^XCHECK PASS')" -eq 1 ]; then
    echo "XCHECK PASS"
    exit 0
fi
echo "XCHECK FAIL"
exit 1
