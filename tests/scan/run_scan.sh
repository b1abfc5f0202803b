#!/bin/sh
# Scan shift check through every chain of a placed or routed database
#
# Usage: tests/scan/run_scan.sh [ODB] [CHAIN_REPORT]
#        (defaults build/flow/place.odb and build/flow/scan_chains.txt)
#        SCAN_CASE=FILE sources a Tcl edit of the database first (a bad input)
set -u
cd "$(dirname "$0")/../.."
odb=${1:-build/flow/place.odb}
chains=${2:-build/flow/scan_chains.txt}
out=${SCAN_OUT:-build/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
for file in "$odb" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "scan: $file not found"
        echo "SCAN FAIL"
        exit 1
    fi
done

# write the netlist of the database
echo "scan: writing the netlist of $odb"
cat > "$out/write.tcl" <<TCL
source flow/lib.tcl
set ::stage scan
read_kit
read_db $odb
if {"${SCAN_CASE:-}" ne ""} { source ${SCAN_CASE:-} }
write_verilog $out/netlist.v
TCL
if ! openroad -no_init -exit "$out/write.tcl" > "$out/write.log" 2>&1; then
    tail -5 "$out/write.log"
    echo "SCAN FAIL"
    exit 1
fi

# expected length of each chain, from the flow's chain report
lengths=$(awk '/^chain [0-9]+ [0-9]+/ { printf "+length%s=%s ", $2, $3 }' "$chains")
count=$(echo "$lengths" | wc -w)
echo "scan: $count chains in $chains: $lengths"
if [ "$count" -ne 8 ]; then
    echo "scan: expected 8 chains"
    echo "SCAN FAIL"
    exit 1
fi

# Take the kit's cell models without the registers, whose delayed models stand in.
awk '/^module (sg13g2_sdfrbpq_1|sg13g2_sdfrbpq_2|sg13g2_dfrbpq_1) / { skip = 1 }
     !skip { print }
     skip && /^endmodule/ { skip = 0 }' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/cells.v"

echo "scan: building with Icarus"
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s dpc_scan_tb -o "$out/scan.vvp" \
        tests/scan/dpc_scan_tb.sv tests/scan/scan_cells.v "$out/netlist.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/cells.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        > "$out/build.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/build.log" | head -10
    echo "SCAN FAIL"
    exit 1
fi

echo "scan: shifting"
vvp -n "$out/scan.vvp" $lengths > "$out/run.log" 2>&1
grep -E "^(scan|ERROR)" "$out/run.log"
if [ "$(tail -n 3 "$out/run.log" | grep -c '^SCAN PASS')" -eq 1 ]; then
    echo "SCAN PASS"
    exit 0
fi
echo "SCAN FAIL"
exit 1
