#!/bin/bash
# ----------------------------------------------------------------------------
# sim_fourstate.sh
# Four-state reset simulation of the precoder in Icarus
# ----------------------------------------------------------------------------
#
# Control outputs, never X or Z after reset: layer_tready, weight_tready,
# capture_tready, antenna_tvalid, antenna_tuser, antenna_tlast, scan_out.
# Data output, X allowed while antenna_tvalid is 0: antenna_tdata.
# The block has no separate status, flag or error ports.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
fault=
limit=300

while [ $# -gt 0 ]; do
    case $1 in
        --out)     out=$2; shift 2 ;;
        --fault)   fault=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        *)         echo "usage: $0 [--out DIR] [--fault PATCH] [--timeout SECONDS]"; exit 2 ;;
    esac
done

# The kit's own model of the clock gate that the RTL instantiates
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "FOURSTATE FAIL $*"
    exit 1
}

for tool in iverilog vvp python3 patch; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$cells" ] || fail "kit cell models missing: $cells"

rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------- sources
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json unreadable"
root=.

if [ -n "$fault" ]; then
    [ -f "$fault" ] || fail "no such fault patch: $fault"
    root=$out/fault
    mkdir -p "$root"
    cp -r rtl "$root/"
    patch -s -p1 -d "$root" < "$fault" || fail "patch $fault does not apply"
    echo "FOURSTATE fault $fault applied"
fi

files=()
for file in $sources; do
    files+=("$root/$file")
done

# ---------------------------------------------------------------- compile
# Concurrent assertions are left out because Icarus does not support them;
# immediate assertions stay in.
timeout "$limit" iverilog -g2012 -gsupported-assertions -s fourstate_tb -o "$out/fourstate.vvp" \
    "${files[@]}" tb/macros/*.v "$cells" tb/fourstate_tb.sv > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile time-out after $limit s"
if [ $status -ne 0 ] || grep -q ': error:' "$out/compile.log"; then
    grep ': error:' "$out/compile.log" | head -20
    fail "compile, exit $status ($out/compile.log)"
fi
echo "FOURSTATE compiled, $(grep -c 'sorry' "$out/compile.log") 'sorry' notes in $out/compile.log"

# ---------------------------------------------------------------- simulate
timeout "$limit" vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^FOURSTATE' "$out/sim.log"
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -ne 0 ] && fail "vvp exit $status ($out/sim.log)"
grep -q '^FOURSTATE FAIL' "$out/sim.log" && exit 1
[ "$(grep '^FOURSTATE' "$out/sim.log" | tail -n 1)" = "FOURSTATE PASS" ] || fail "no verdict in $out/sim.log"
exit 0
