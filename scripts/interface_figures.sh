#!/bin/bash
# ----------------------------------------------------------------------------
# interface_figures.sh
# Interface latencies and BIST duration from RTL simulation
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/figures}
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module figures_tb -o figures -j 4 \
    tb/macros/*.v tb/asap7_seq_models.v $rtl tb/figures_tb.sv > "$out/build.log" 2>&1

# Runs
run() {
    "$out/obj/figures" "$@" | grep -v '^- \|^$'
}

for test in status status_low gap idle short1 short2 short9 capture bist bist_stop longsym behind keep \
            select stat7 bist_a bist_b calstop calcut; do
    echo "== $test"
    run +test=$test
done
for ready in 100 90 60; do
    run +test=whole +sets=40 +ready=$ready | grep 'SUMMARY\|whole ('
done
for ready in 100 95 80 50; do
    run +test=short1 +ready=$ready | grep 'SUMMARY\|shortsym 1\|check_buffer'
done
for offset in 0.05 0.35 0.65 0.95 1.25 1.55 1.85; do
    run +test=bist +cal_offset=$offset | grep -o 'duration [0-9]*'
done
