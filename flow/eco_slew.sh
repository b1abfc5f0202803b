#!/bin/bash
# Slew ECO (flow/eco_slew.tcl) on the layout that flow/eco.sh finished:
# sign-off's parasitics of it, the resizing session, and finish when it
# changed the layout; the Makefile writes the GDS after it
set -eo pipefail
out=${FLOW_OUT:-build/flow}
openroad="openroad -no_init -exit"
signoff_out=$out/eco_signoff
if [ "$out" != build/flow ]; then
    echo "eco_slew: FLOW_OUT must be build/flow, where signoff/dpc.toml reads the layout, not $out"
    exit 1
fi
mkdir -p "$out/eco_rounds"
# Each resizing routes its nets again, and the antenna repair after that route
# can put a diode on a net near its limit: repeat until a pass finds nothing,
# at most three times. On the build with the SRAM diodes the first pass mended
# bank 3's A_WEN and the route after it left bank 2's A_DIN[23] at 0.603 ns.
for pass in 1 2 3; do
    echo "eco_slew: pass $pass, sign-off parasitics of $out/final.odb"
    signoff run signoff/dpc.toml --only parasitics --out "$signoff_out" > "$out/eco_rounds/slew_${pass}_parasitics.log" 2>&1 \
        || { tail -20 "$out/eco_rounds/slew_${pass}_parasitics.log"; exit 1; }
    rm -f "$out/eco_rounds/slew.verdict"
    FLOW_OUT=$out ECO_SPEF=$signoff_out/parasitics $openroad flow/eco_slew.tcl > "$out/eco_rounds/slew_${pass}_eco.log" 2>&1 \
        || { tail -20 "$out/eco_rounds/slew_${pass}_eco.log"; exit 1; }
    grep '^flow:' "$out/eco_rounds/slew_${pass}_eco.log" || true
    verdict=$(cat "$out/eco_rounds/slew.verdict")
    echo "eco_slew: pass $pass: $verdict"
    case $verdict in
        unchanged)
            exit 0
            ;;
        stuck)
            echo "eco_slew: pins over a limit that neither a larger driver nor a buffer mends; sign-off judges them"
            exit 0
            ;;
        resized)
            FLOW_OUT=$out FINISH_SOURCE=eco $openroad flow/finish.tcl > "$out/eco_rounds/slew_${pass}_finish.log" 2>&1 \
                || { tail -20 "$out/eco_rounds/slew_${pass}_finish.log"; exit 1; }
            grep '^flow:' "$out/eco_rounds/slew_${pass}_finish.log" | tail -3 || true
            ;;
        *)
            echo "eco_slew: unknown verdict '$verdict'"
            exit 1
            ;;
    esac
done
echo "eco_slew: three passes resized cells; sign-off judges what is left"
