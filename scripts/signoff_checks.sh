#!/bin/bash
# ----------------------------------------------------------------------------
# signoff_checks.sh
# Project checks that run beside the sign-off command
# ----------------------------------------------------------------------------

# Run with: scripts/signoff_checks.sh VARIANT THREADS [PHASE]
# PHASE beside runs the checks that need nothing from the sign-off run, so that
# they can run while it does; after runs the rest; all (the default) runs both.

set -u
cd "$(dirname "$0")/.."
variant=${1:-lvt}
threads=${2:-8}
phase=${3:-all}
case $phase in
    all|beside|after) ;;
    *) echo "signoff_checks: unknown phase $phase"; exit 2 ;;
esac
beside() { [ "$phase" != after ]; }
after() { [ "$phase" != beside ]; }
results=build/flow/results/asap7/precoder/$variant
out=build/precoder/$variant/signoff_checks
mkdir -p "$out"
passed=0
failed=0
opened=0

# Keys of signoff/pending without a colon are the project's own checks: such a
# check still runs, and prints OPEN instead of FAIL.
listed() {
    grep -E "^$1[[:space:]]" signoff/pending 2> /dev/null | sed -E "s/^$1[[:space:]]+//"
}

step() {
    local name=$1
    shift
    echo "---- $name: $*"
    local reason
    reason=$(listed "$name")
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name"
        passed=$((passed + 1))
        [ -n "$reason" ] && echo "      $name passes: remove its row from signoff/pending"
    elif [ -n "$reason" ]; then
        echo "OPEN  $name (pending: $reason)"
        grep -E "^(FAIL|OPEN)|FAIL" "$out/$name.log" | head -n 8
        opened=$((opened + 1))
    else
        echo "FAIL  $name ($out/$name.log)"
        tail -n 15 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# ---------------------------------------------------------------- layout
if beside; then
    step layout openroad -python -exit -no_splash scripts/check_layout.py --odb "$results/6_final.odb"
    step layout-case bash -c "! openroad -python -exit -no_splash scripts/check_layout.py \
        --odb $results/6_final.odb --edit tests/cases/layout_keepout_wire.py"
fi

# ---------------------------------------------------------------- scan
if beside; then
    step scan-shift python3 scripts/scan_shift.py --odb "$results/6_final.odb" --out "$out/scan_shift" \
        --threads "$threads"
fi

# ---------------------------------------------------------------- reset
if beside; then
    step fourstate make --no-print-directory fourstate
fi

# ---------------------------------------------------------------- hand-off views
# The timing views and the virus activity come first; the IR map needs the
# sign-off run's drop.
if beside; then
    step views make --no-print-directory views-timing activity VARIANT="$variant" THREADS="$threads"
fi
if after; then
    step views-ir make --no-print-directory ir-map VARIANT="$variant"
    step views-check make --no-print-directory check-views VARIANT="$variant"
    step views-case make --no-print-directory check-views-case VARIANT="$variant"
fi

# ---------------------------------------------------------------- clock slew
# Every clock-path pin of the signed-off layout against the constraints'
# clock-path transition limit, both modes, every corner, on the sign-off's own
# extraction (make clock-slew).
if after; then
    step clock-slew make --no-print-directory clock-slew VARIANT="$variant"
fi

# ---------------------------------------------------------------- power
# The gate-level build and the virus activity of the views are reused, so only
# the sustained run is simulated again.
if after; then
    spef=$results/6_final.spef
    step power-ratio scripts/power_ratio.sh --odb "$results/6_final.odb" --spef "$spef" \
        --variant "$variant" --threads "$threads" --out "build/precoder/$variant/activity" --reuse
fi

echo "$opened checks open as pending, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
