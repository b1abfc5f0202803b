#!/bin/sh
# Crossing unit tests with path delays: the LINE_NUMBER readback across a
# core reset and the MBIST status into clk_test
#
# Usage: tests/unit/crossings.sh [line|status ...]   (default: both)
#        RTL=DIR takes the RTL files from DIR (default rtl)
set -u
cd "$(dirname "$0")/../.."
RTL=${RTL:-rtl}
OUT=${CROSSINGS_OUT:-build/unit_crossings}
names=${*:-line status}
mkdir -p "$OUT"
status=0
for name in $names; do
    case $name in
        line)   files="$RTL/dpc_axil_regs.sv $RTL/dpc_reset_sync.sv $RTL/dpc_sync.sv" ;;
        status) files="$RTL/dpc_mbist.sv $RTL/dpc_tap.sv $RTL/dpc_reset_sync.sv $RTL/dpc_sync.sv" ;;
        *) echo "crossings: unknown test $name"; exit 1 ;;
    esac
    echo "crossings: building $name"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
            --top-module crossing_${name}_tb --Mdir "$OUT/$name" \
            tests/unit/crossing_${name}_tb.sv $files > "$OUT/$name.build.log" 2>&1; then
        grep -m 5 "%Error" "$OUT/$name.build.log"
        echo "crossings: $name does not build, see $OUT/$name.build.log"
        status=1
        continue
    fi
    echo "crossings: running $name"
    timeout 600 "$OUT/$name/Vcrossing_${name}_tb" > "$OUT/$name.log" 2>&1
    grep -v "^- " "$OUT/$name.log" | grep -v "^\s*$"
    last=$(grep -v "^- " "$OUT/$name.log" | grep -v "^\s*$" | tail -n 1)
    if [ "$last" = "BENCH PASS" ]; then
        echo "crossings: $name passed"
    else
        echo "crossings: $name FAILED, see $OUT/$name.log"
        status=1
    fi
done
exit $status
