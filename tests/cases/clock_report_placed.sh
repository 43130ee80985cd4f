#!/bin/bash
# ----------------------------------------------------------------------------
# clock_report_placed.sh
# Bad case: the clock report on a placed database
# ----------------------------------------------------------------------------

# tests/cases/clock_report_placed.sh [PLACED.odb] [SPEF]
# The placed database has no clock tree yet, so scripts/clock_tree_report.tcl
# must stop with a non-zero status and say so rather than report its figures.

set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/results/asap7/precoder/lvt/3_place.odb}
parasitics=${2:-build/signoff/precoder/parasitics/SS.spef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in "$database" "$parasitics"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  $file is missing, so the case cannot run"
        exit 1
    fi
done

ODB=$database SPEF=$parasitics CORNER=SS SDC=constraints/func.sdc OUT=$work/clock_SS.json \
    openroad -exit -no_splash -threads 1 scripts/clock_tree_report.tcl > "$work/clock.log" 2>&1
status=$?

if [ $status -ne 0 ] && grep -q 'FAIL .*the clock tree is not built' "$work/clock.log"; then
    echo "PASS  $database fails as it must:"
    grep 'FAIL' "$work/clock.log" | sed 's/^/        /'
    exit 0
fi
echo "FAIL  $database gave status $status without naming the missing tree"
tail -n 5 "$work/clock.log"
exit 1
