#!/bin/bash
# ----------------------------------------------------------------------------
# gate_activity.sh
# Switching activity of bench runs on the final netlist
# ----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."
repo=$PWD

odb=build/flow/results/asap7/precoder/lvt/6_final.odb
out=build/power
variant=lvt
threads=3
reuse=0
annotate=0
tests=()

while [ $# -gt 0 ]; do
    case $1 in
        --odb)      odb=$2; shift 2 ;;
        --out)      out=$2; shift 2 ;;
        --variant)  variant=$2; shift 2 ;;
        --threads)  threads=$2; shift 2 ;;
        --reuse)    reuse=1; shift ;;
        --annotate) annotate=1; shift ;;
        -*)
            echo "usage: $0 [--odb FILE] [--out DIR] [--variant NAME] [--threads N] [--reuse] [--annotate] TEST..."
            echo "writes DIR/TEST.saif for each bench run +test=TEST, over the window that the run gives"
            echo "--reuse keeps the netlist, builds and SAIF files already in --out, if the same database wrote them"
            echo "--annotate reads each SAIF back into OpenSTA and reports the annotated pins"
            exit 2 ;;
        *)          tests+=("$1"); shift ;;
    esac
done
[ ${#tests[@]} -gt 0 ] || tests=(virus)

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
macros="fakeram_256x128 fakeram_256x64 fakeregfile_128x64"

fail() {
    echo "ACTIVITY FAIL $*"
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
    echo "ACTIVITY $name done in $((SECONDS - start)) s"
}

for tool in openroad verilator python3 make; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$odb" ] || fail "no database $odb"
odb=$(realpath "$odb")

mkdir -p "$out"
out=$(realpath "$out")

# Files in --out are reused only if the same database wrote them: its sha1
# stands in source.sha1 once the netlist is written. With another database's
# files there (a copied build folder, or a layout changed since), --reuse is
# dropped and their SAIF files are removed, so that none is read again.
odb_sum=$(sha1sum "$odb" | cut -d' ' -f1)
[ -n "$odb_sum" ] || fail "no checksum of $odb"
if [ $reuse -eq 1 ] && [ "$(cat "$out/source.sha1" 2> /dev/null)" != "$odb_sum" ]; then
    echo "ACTIVITY --reuse dropped: $out holds no files of $odb (sha1 $odb_sum)"
    reuse=0
fi
if [ $reuse -eq 0 ]; then
    rm -f "$out/source.sha1" "$out"/*.saif
fi

# ---------------------------------------------------------------- libraries

# The slow corner's files as the flow sets them for this variant
libs=$(env TMPDIR=/tmp make --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" \
       DESIGN_CONFIG="$repo/flow/config.mk" WORK_HOME="$out/flow" FLOW_VARIANT="$variant" \
       print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
[ -n "$libs" ] || fail "SLOW_LIB_FILES is empty"
for lib in $libs; do
    [ -f "$lib" ] || fail "missing Liberty file $lib"
done
echo "$libs" > "$out/liberty.txt"

# ---------------------------------------------------------------- netlist

export POWER_OUT=$out POWER_ODB=$odb
if [ $reuse -eq 0 ] || [ ! -f "$out/netlist.v" ]; then
    POWER_STEP=netlist run netlist 900 openroad -no_splash -exit scripts/power_ratio.tcl
    echo "$odb_sum" > "$out/source.sha1"
fi
grep '^power:' "$out/netlist.log"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
kit_cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $rtl_files | sort -u)
run models 600 python3 scripts/liberty_models.py --netlist "$out/netlist.v" --cells $kit_cells \
    --liberty $libs --skip $macros --out "$out/cells.v"

# ---------------------------------------------------------------- windows

# The RTL run of each test gives its window: the virus run prints its own,
# and any other run's window spans its antenna data beats.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
verilate=(verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale "$timescale"
          -j "$threads")

if [ $reuse -eq 0 ] || [ ! -x "$out/rtl/Vprecoder_tb" ]; then
    run rtl_build 1800 "${verilate[@]}" --Mdir "$out/rtl" -o Vprecoder_tb \
        $rtl_files tb/macros/*.v "$out/cells.v" tb/precoder_tb.sv tb/power_window.sv
fi

declare -A window_from window_to
for test in "${tests[@]}"; do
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
    echo "ACTIVITY $test window ${window_from[$test]} to ${window_to[$test]} ns"
done

# ---------------------------------------------------------------- activity

if [ $reuse -eq 0 ] || [ ! -x "$out/gates/Vprecoder_tb" ]; then
    run gate_build 3600 "${verilate[@]}" --trace-saif --trace-underscore --Mdir "$out/gates" -o Vprecoder_tb \
        "$out/netlist.v" "$out/cells.v" tb/macros/*.v tb/precoder_tb.sv tb/power_window.sv
fi

for test in "${tests[@]}"; do
    if [ $reuse -eq 1 ] && [ -f "$out/$test.saif" ]; then
        grep -q "^// window ${window_from[$test]} to ${window_to[$test]} ns" "$out/$test.saif" \
            || fail "$out/$test.saif is not of the window ${window_from[$test]} to ${window_to[$test]} ns"
        continue
    fi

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

    # The file keeps the bench's top alone, because read_saif takes one top
    # instance, and its DURATION counts from the dump's start, not from time 0.
    # T0 still counts from time 0, which does no harm: OpenSTA takes the duty
    # as T1 over the DURATION.
    python3 - "$out/$test.saif" "$test" "${window_from[$test]}" "${window_to[$test]}" <<'EOF' || fail "SAIF $test unreadable"
import re, sys
path, test, start, end = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
with open(path) as handle:
    lines = handle.read().split("\n")
unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", "\n".join(lines[:10]))
scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[unit.group(2)] * int(unit.group(1))
kept = [lines[0], f"// precoder_tb +test={test} on the final netlist",
        f"// window {sys.argv[3]} to {sys.argv[4]} ns"]
keep = True
tops = 0
for line in lines[1:]:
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
    echo "ACTIVITY $test written to $out/$test.saif"
done

# ---------------------------------------------------------------- annotation

if [ $annotate -eq 1 ]; then
    export POWER_STEP=annotation POWER_LIBS="$libs" POWER_SDC="$repo/constraints/func.sdc"
    export POWER_WORKLOADS="${tests[*]}"
    run annotation 1800 openroad -no_splash -exit -threads "$threads" scripts/power_ratio.tcl

    # Share of the netlist's pins whose activity comes from the SAIF
    for test in "${tests[@]}"; do
        python3 - "$out/${test}_annotation.txt" "$test" <<'EOF' || exit 1
import re, sys
path, test = sys.argv[1], sys.argv[2]
with open(path) as handle:
    counts = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)\s*$", handle.read(), flags=re.M)}
if "saif" not in counts or "unannotated" not in counts:
    sys.exit(f"ACTIVITY FAIL {path} unreadable")
total = sum(counts.values())
print(f"ACTIVITY {test} pins annotated from the SAIF {counts['saif']} of {total} "
      f"({100.0 * counts['saif'] / total:.2f}%)")
for name, count in counts.items():
    if name != "saif":
        print(f"ACTIVITY {test} pins {name} {count}")
if counts["unannotated"] > 0.01 * total:
    sys.exit(f"ACTIVITY FAIL more than 1% of the pins of {test} have no activity from the SAIF")
EOF
    done
fi
