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
            echo "--reuse keeps the netlist, builds and SAIF files already in --out, if the same database wrote them"
            exit 2 ;;
    esac
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7

fail() {
    echo "POWER FAIL $*"
    exit 1
}

[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics file $spef"
[ -z "$spef" ] || spef=$(realpath "$spef")

# ---------------------------------------------------------------- activity

reused=()
[ $reuse -eq 1 ] && reused=(--reuse)
scripts/gate_activity.sh --odb "$odb" --out "$out" --variant "$variant" --threads "$threads" \
    --annotate "${reused[@]}" "$virus" "$sustained" || fail "no activity of $virus and $sustained"
out=$(realpath "$out")
odb=$(realpath "$odb")
libs=$(cat "$out/liberty.txt")

# ---------------------------------------------------------------- power

export POWER_STEP=report POWER_OUT="$out" POWER_ODB="$odb" POWER_LIBS="$libs" POWER_SPEF="$spef"
export POWER_SDC="$repo/constraints/func.sdc"
export POWER_WORKLOADS="$virus $sustained"
start=$SECONDS
timeout 3600 openroad -no_splash -exit -threads "$threads" scripts/power_ratio.tcl > "$out/power.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "power: time-out after 3600 s ($out/power.log)"
[ $status -ne 0 ] && { tail -n 15 "$out/power.log"; fail "power: exit $status ($out/power.log)"; }
echo "POWER power done in $((SECONDS - start)) s"
grep '^power:' "$out/power.log"

# A parasitics file of another database leaves nets without their load.
grep -m 3 'STA-1648' "$out/power.log" && fail "parasitics do not match the database ($out/power.log)"

python3 - "$out" "$virus" "$sustained" "$min_ratio" <<'EOF'
import csv, json, sys, tomllib
out, virus, sustained, minimum = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
runs = (virus, sustained)
groups = ["sequential", "combinational", "clock", "macro", "total"]

with open("design.json") as handle:
    periods = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
with open("signoff/precoder.limits.toml", "rb") as handle:
    macro_mw = tomllib.load(handle)["power"]["macro_mw"]

reports = {}
for run in runs:
    with open(f"{out}/{run}_power.json") as handle:
        reports[run] = {key.lower(): value for key, value in json.load(handle).items()}
    for group in groups:
        if group not in reports[run]:
            sys.exit(f"POWER FAIL group {group} missing from {run}_power.json")

print(f"{'run':<12}{'group':<16}{'internal mW':>12}{'switching mW':>14}{'leakage mW':>12}{'total mW':>10}")
for run in runs:
    for group in groups:
        part = reports[run][group]
        print(f"{run:<12}{group:<16}{1e3 * part['internal']:>12.3f}{1e3 * part['switching']:>14.3f}"
              f"{1e3 * part['leakage']:>12.3f}{1e3 * part['total']:>10.3f}")

# The macros have no power model of their own: the specification's power at
# one access a cycle, scaled by the enables' duty. A write of the capture
# buffer is on cal_clk, so it counts at the ratio of the two clocks.
def macro_estimate(run):
    enables = {}
    with open(f"{out}/{run}_macros.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            enables.setdefault((row["instance"], row["cell"]), {})[row["pin"]] = float(row["duty"])
    if len(enables) != 11:
        sys.exit(f"POWER FAIL {len(enables)} macros in {run}_macros.tsv, not 11")
    total = 0.0
    for (instance, cell), duty in enables.items():
        if cell not in macro_mw:
            sys.exit(f"POWER FAIL no macro power for {cell}")
        if "ce_in" in duty:
            rate = duty["ce_in"]
        elif {"ren_in", "wen_in"} <= duty.keys():
            rate = duty["ren_in"] + duty["wen_in"] * periods["core_clk"] / periods["cal_clk"]
        else:
            sys.exit(f"POWER FAIL no enable of {instance} in {run}_macros.tsv")
        print(f"POWER {run} {instance} {rate:.3f} accesses a cycle")
        total += macro_mw[cell] * rate
    return total

# Split of the standard cells: switching and internal power of the logic
# (sequential and combinational), the clock tree's dynamic power, and the
# leakage of all three groups. They add up to the cell power.
split = {}
for run in runs:
    report = reports[run]
    logic = [report["sequential"], report["combinational"]]
    cells = {
        "switching": sum(group["switching"] for group in logic),
        "internal": sum(group["internal"] for group in logic),
        "clock tree": report["clock"]["internal"] + report["clock"]["switching"],
        "leakage": sum(group["leakage"] for group in logic) + report["clock"]["leakage"],
    }
    cells = {name: 1e3 * value for name, value in cells.items()}
    cells["standard cells"] = sum(cells.values())
    recorded = 1e3 * sum(report[group]["total"] for group in groups[:3])
    if abs(cells["standard cells"] - recorded) > 1e-3 * recorded:
        sys.exit(f"POWER FAIL split of {run} adds up to {cells['standard cells']:.3f} mW, not {recorded:.3f} mW")
    cells["macros, estimate"] = macro_estimate(run)
    cells["total"] = cells["standard cells"] + cells["macros, estimate"]
    split[run] = cells

if split[sustained]["standard cells"] <= 0:
    sys.exit("POWER FAIL sustained standard-cell power is not positive")

ratios = {name: split[virus][name] / split[sustained][name] if split[sustained][name] > 0 else float("nan")
          for name in split[virus]}
with open(f"{out}/power_split.csv", "w", newline="") as handle:
    table = csv.writer(handle)
    table.writerow(["component", f"{virus}_mw", f"{sustained}_mw", "ratio"])
    for name, ratio in ratios.items():
        table.writerow([name, f"{split[virus][name]:.3f}", f"{split[sustained][name]:.3f}", f"{ratio:.3f}"])

lines = [f"{'component':<20}{virus + ' mW':>14}{sustained + ' mW':>16}{'ratio':>8}"]
for name, ratio in ratios.items():
    lines.append(f"{name:<20}{split[virus][name]:>14.3f}{split[sustained][name]:>16.3f}{ratio:>8.3f}")
with open(f"{out}/power_split.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

for name in ("switching", "internal", "clock tree"):
    above = split[virus][name] > split[sustained][name]
    print(f"POWER {name} {'above' if above else 'not above'} {sustained}")

for run in runs:
    print(f"POWER {run} standard cells {split[run]['standard cells']:.3f} mW")
print(f"POWER ratio {ratios['standard cells']:.3f} (at least {minimum})")
if ratios["standard cells"] < minimum:
    sys.exit("POWER FAIL ratio below the target")
print("POWER PASS")
EOF
