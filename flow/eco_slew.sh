#!/bin/bash
# Slew ECO (flow/eco_slew.tcl) on the layout that flow/eco.sh finished:
# sign-off's parasitics of it, the resizing session, and finish and the GDS
# when it changed the layout
set -eo pipefail
out=${FLOW_OUT:-build/flow}
openroad="openroad -no_init -exit"
signoff_out=$out/eco_signoff
if [ "$out" != build/flow ]; then
    echo "eco_slew: FLOW_OUT must be build/flow, where signoff/dpc.toml reads the layout, not $out"
    exit 1
fi
mkdir -p "$out/eco_rounds"
echo "eco_slew: sign-off parasitics of $out/final.odb"
signoff run signoff/dpc.toml --only parasitics --out "$signoff_out" > "$out/eco_rounds/slew_parasitics.log" 2>&1 \
    || { tail -20 "$out/eco_rounds/slew_parasitics.log"; exit 1; }
rm -f "$out/eco_rounds/slew.verdict"
FLOW_OUT=$out ECO_SPEF=$signoff_out/parasitics $openroad flow/eco_slew.tcl > "$out/eco_rounds/slew_eco.log" 2>&1 \
    || { tail -20 "$out/eco_rounds/slew_eco.log"; exit 1; }
grep '^flow:' "$out/eco_rounds/slew_eco.log" || true
verdict=$(cat "$out/eco_rounds/slew.verdict")
echo "eco_slew: $verdict"
case $verdict in
    unchanged) ;;
    resized)
        FLOW_OUT=$out FINISH_SOURCE=eco $openroad flow/finish.tcl > "$out/eco_rounds/slew_finish.log" 2>&1 \
            || { tail -20 "$out/eco_rounds/slew_finish.log"; exit 1; }
        grep '^flow:' "$out/eco_rounds/slew_finish.log" | tail -3 || true
        ;;
    *) echo "eco_slew: unknown verdict '$verdict'"; exit 1 ;;
esac
