#!/bin/bash
# ----------------------------------------------------------------------------
# power_ratio.sh
# Virus against sustained standard-cell power on a netlist
# ----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."
repo=$PWD

odb=build/flow/results/asap7/precoder/base/6_final.odb
spef=
out=build/power
variant=base
threads=3
min_ratio=1.15
virus=virus
sustained=sustained
reuse=0

while [ $# -gt 0 ]; do
    case $1 in
        --odb)       odb=$2; shift 2 ;;
        --spef)      spef=$2; shift 2 ;;
        --out)       out=$2; shift 2 ;;
        --variant)   variant=$2; shift 2 ;;
        --threads)   threads=$2; shift 2 ;;
        --min-ratio) min_ratio=$2; shift 2 ;;
        --virus)     virus=$2; shift 2 ;;
        --sustained) sustained=$2; shift 2 ;;
        --reuse)     reuse=1; shift ;;
        *)
            echo "usage: $0 [--odb FILE] [--spef FILE] [--out DIR] [--variant NAME] [--threads N]"
            echo "       [--min-ratio X] [--virus TEST] [--sustained TEST] [--reuse]"
            echo "--reuse keeps the netlist, builds and SAIF files already in --out"
            exit 2 ;;
    esac
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
macros="fakeram_256x128 fakeram_256x64 fakeregfile_128x64"

fail() {
    echo "POWER FAIL $*"
    exit 1
}

# A step runs under a time limit and fails on any exit but 0.
run() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS
    timeout "$limit" "$@" > "$out/$name.log" 2>&1
    local status=$?
    [ $status -eq 124 ] && fail "$name: time-out after $limit s ($out/$name.log)"
    [ $status -ne 0 ] && { tail -n 15 "$out/$name.log"; fail "$name: exit $status ($out/$name.log)"; }
    echo "POWER $name done in $((SECONDS - start)) s"
}

for tool in openroad verilator python3 make; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$odb" ] || fail "no database $odb"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics file $spef"
odb=$(realpath "$odb")
[ -z "$spef" ] || spef=$(realpath "$spef")

mkdir -p "$out"
out=$(realpath "$out")

# ---------------------------------------------------------------- libraries

# The slow corner's files as the flow sets them for this variant
libs=$(env TMPDIR=/tmp make --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" \
       DESIGN_CONFIG="$repo/flow/config.mk" WORK_HOME="$out/flow" FLOW_VARIANT="$variant" \
       print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
[ -n "$libs" ] || fail "SLOW_LIB_FILES is empty"
for lib in $libs; do
    [ -f "$lib" ] || fail "missing Liberty file $lib"
done

# ---------------------------------------------------------------- netlist

export POWER_OUT=$out POWER_ODB=$odb
if [ $reuse -eq 0 ] || [ ! -f "$out/netlist.v" ]; then
    POWER_STEP=netlist run netlist 900 openroad -no_splash -exit scripts/power_ratio.tcl
fi
grep '^power:' "$out/netlist.log"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
kit_cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $rtl_files | sort -u)
run models 600 python3 scripts/liberty_models.py --netlist "$out/netlist.v" --cells $kit_cells \
    --liberty $libs --skip $macros --out "$out/cells.v"

# ---------------------------------------------------------------- windows

# The RTL run of each test gives its window: the virus run prints its own,
# and the sustained window spans its antenna data beats.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
verilate=(verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps
          -j "$threads")

if [ $reuse -eq 0 ] || [ ! -x "$out/rtl/Vprecoder_tb" ]; then
    run rtl_build 1800 "${verilate[@]}" --Mdir "$out/rtl" -o Vprecoder_tb \
        $rtl_files tb/macros/*.v "$out/cells.v" tb/precoder_tb.sv tb/power_window.sv
fi

declare -A window_from window_to
for test in $virus $sustained; do
    run rtl_$test 900 "$out/rtl/Vprecoder_tb" +test=$test +period_ns=$period
    grep -q 'BENCH FAIL' "$out/rtl_$test.log" && fail "RTL run $test fails ($out/rtl_$test.log)"
    grep -q '^BENCH PASS' "$out/rtl_$test.log" || fail "RTL run $test has no BENCH PASS"
    if grep -q '^FIGURE virus_start_ns' "$out/rtl_$test.log"; then
        window_from[$test]=$(sed -n 's/^FIGURE virus_start_ns //p' "$out/rtl_$test.log")
        window_to[$test]=$(sed -n 's/^FIGURE virus_end_ns //p' "$out/rtl_$test.log")
    else
        read -r window_from[$test] window_to[$test] < <(sed -n 's/^POWER data beats from \(\S*\) to \(\S*\) ns/\1 \2/p' "$out/rtl_$test.log")
    fi
    [ -n "${window_from[$test]:-}" ] && [ -n "${window_to[$test]:-}" ] || fail "no window in RTL run $test"
    echo "POWER $test window ${window_from[$test]} to ${window_to[$test]} ns"
done

# ---------------------------------------------------------------- activity

if [ $reuse -eq 0 ] || [ ! -x "$out/gates/Vprecoder_tb" ]; then
    run gate_build 3600 "${verilate[@]}" --trace-saif --trace-underscore --Mdir "$out/gates" -o Vprecoder_tb \
        "$out/netlist.v" "$out/cells.v" tb/macros/*.v tb/precoder_tb.sv tb/power_window.sv
fi

for test in $virus $sustained; do
    if [ $reuse -eq 0 ] || [ ! -f "$out/$test.saif" ]; then
        run gate_$test 3600 "$out/gates/Vprecoder_tb" +test=$test +period_ns=$period \
            +power_file="$out/$test.saif" +power_from_ns=${window_from[$test]} +power_to_ns=${window_to[$test]}
        log=$out/gate_$test.log
        grep -E 'BENCH FAIL|POWER FAIL|%Error|Assertion failed' "$log" && fail "gate run $test fails ($log)"
        grep -q '^POWER dump closed' "$log" || fail "gate run $test did not reach its window end ($log)"

        # Same start as the RTL run, so both runs saw the same traffic
        if grep -q '^FIGURE virus_start_ns' "$log"; then
            gate_from=$(sed -n 's/^FIGURE virus_start_ns //p' "$log")
        else
            gate_from=$(sed -n 's/^POWER data beats from \(\S*\) to .*/\1/p' "$log")
        fi
        [ "$gate_from" = "${window_from[$test]}" ] || fail "gate run $test starts at $gate_from ns, RTL at ${window_from[$test]} ns"
    fi

    # The file keeps the bench's top alone, because read_saif takes one top
    # instance, and its DURATION counts from the dump's start, not from time 0.
    python3 - "$out/$test.saif" "${window_from[$test]}" "${window_to[$test]}" <<'EOF' || fail "SAIF $test unreadable"
import re, sys
path, start, end = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
with open(path) as handle:
    lines = handle.read().split("\n")
unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", "\n".join(lines[:10]))
scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[unit.group(2)] * int(unit.group(1))
kept = []
keep = True
tops = 0
for line in lines:
    if line.startswith("(DURATION "):
        line = f"(DURATION {round((end - start) / scale)})"
    if line.startswith(" (INSTANCE "):
        keep = line.split()[1] == "precoder_tb"
        tops += keep
    if keep:
        kept.append(line)
    if line == " )":
        keep = True
if tops != 1:
    sys.exit(1)
with open(path, "w") as handle:
    handle.write("\n".join(kept))
EOF
done

# ---------------------------------------------------------------- power

export POWER_STEP=report POWER_LIBS="$libs" POWER_SPEF="$spef" POWER_SDC="$repo/constraints/func.sdc"
export POWER_WORKLOADS="$virus $sustained"
run power 3600 openroad -no_splash -exit -threads "$threads" scripts/power_ratio.tcl
grep '^power:' "$out/power.log"

python3 - "$out" "$virus" "$sustained" "$min_ratio" <<'EOF'
import json, re, sys
out, virus, sustained, minimum = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
groups = ["sequential", "combinational", "clock", "macro", "total"]

reports = {}
for run in (virus, sustained):
    with open(f"{out}/{run}_annotation.txt") as handle:
        annotation = handle.read()
    annotated = re.search(r"^saif\s+(\d+)", annotation, flags=re.M)
    missing = re.search(r"^unannotated\s+(\d+)", annotation, flags=re.M)
    if not annotated or not missing:
        sys.exit(f"POWER FAIL {run}_annotation.txt unreadable")
    annotated, missing = int(annotated.group(1)), int(missing.group(1))
    print(f"POWER {run} pins annotated {annotated}, unannotated {missing}")
    if missing > 0.01 * annotated:
        sys.exit(f"POWER FAIL more than 1% of the pins of {run} have no activity from the SAIF")
    with open(f"{out}/{run}_power.json") as handle:
        reports[run] = {key.lower(): value for key, value in json.load(handle).items()}
    for group in groups:
        if group not in reports[run]:
            sys.exit(f"POWER FAIL group {group} missing from {run}_power.json")

print(f"{'run':<12}{'group':<16}{'internal mW':>12}{'switching mW':>14}{'leakage mW':>12}{'total mW':>10}")
for run in (virus, sustained):
    for group in groups:
        part = reports[run][group]
        print(f"{run:<12}{group:<16}{1e3 * part['internal']:>12.3f}{1e3 * part['switching']:>14.3f}"
              f"{1e3 * part['leakage']:>12.3f}{1e3 * part['total']:>10.3f}")

cells = {run: sum(reports[run][group]["total"] for group in groups[:3]) for run in reports}
for run in (virus, sustained):
    print(f"POWER {run} standard cells {1e3 * cells[run]:.3f} mW")
if cells[sustained] <= 0:
    sys.exit("POWER FAIL sustained standard-cell power is not positive")
ratio = cells[virus] / cells[sustained]
print(f"POWER ratio {ratio:.3f} (at least {minimum})")
if ratio < minimum:
    sys.exit("POWER FAIL ratio below the target")
print("POWER PASS")
EOF
