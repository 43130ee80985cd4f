#!/bin/bash
# ----------------------------------------------------------------------------
# ci.sh
# Continuous-integration steps of the precoder block
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
opened=0
begun=$SECONDS
echo "load at start: $(cut -d ' ' -f 1-3 /proc/loadavg)"

# The functional sign-off, the four-state simulation and the flow run side by
# side, so their pinned counts add up to the machine's 15 cores.
function_jobs=${CI_FUNCTION_JOBS:-6}
flow_threads=${CI_FLOW_THREADS:-8}
variant=lvt
database=build/precoder/$variant/gp.odb

# Keys of signoff/pending without a colon are the project's own checks. Such a
# step still runs and prints OPEN, and once it passes, its row is stale and the
# step fails until the row is removed. Flow and sign-off steps are never listed.
listed() {
    grep -E "^$1[[:space:]]" signoff/pending 2> /dev/null | sed -E "s/^$1[[:space:]]+//"
}

declare -A pids=() started=()
declare -A own=([fourstate]=1 [floorplan]=1 [floorplan-cases]=1)

begin() {
    local name=$1
    shift
    echo "---- $name: $*"
    started[$name]=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1 &
    pids[$name]=$!
}

finish() {
    local name=$1
    wait "${pids[$name]}"
    local status=$?
    local took="$((SECONDS - started[$name])) s"
    local reason=""
    [ -n "${own[$name]:-}" ] && reason=$(listed "$name")
    if [ $status -eq 0 ] && [ -z "$reason" ]; then
        echo "PASS  $name  $took"
        passed=$((passed + 1))
    elif [ $status -eq 0 ]; then
        echo "FAIL  $name  $took  passes, so its row in signoff/pending must be removed"
        failed=$((failed + 1))
    elif [ -n "$reason" ]; then
        echo "OPEN  $name  $took  (pending: $reason)"
        tail -n 20 "build/ci/$name.log"
        opened=$((opened + 1))
    else
        echo "FAIL  $name  $took  (build/ci/$name.log)"
        tail -n 20 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
    return $status
}

step() {
    begin "$@"
    finish "$1"
}

# A step that could not run counts as failed.
blocked() {
    echo "FAIL  $1  not run, because $2 failed"
    failed=$((failed + 1))
}

# ---------------------------------------------------------------- flow to global placement
# The stages' metric reports are left out (SKIP_REPORT_METRICS): they only
# report, and the floorplan database came out the same without them (sha1
# f129eedf18 both ways) in 176 s for 312.
rm -f "$database"
begin gp make --no-print-directory gp VARIANT=$variant THREADS=$flow_threads EXTRA=SKIP_REPORT_METRICS=1

# ---------------------------------------------------------------- model
step model-test python3 -m pytest -q model/test_model.py
step model-vectors bash -c "python3 model/gen_cases.py && git diff --exit-code -- 'tests/cases/*.hex' tests/cases/README"

# The threshold-voltage count must fail on its bad case (two of three cells SLVT).
step vt-mix-case bash -c "! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v"

# ---------------------------------------------------------------- function
# The bench reads the vectors, so it starts after they are rewritten.
begin ci-function signoff run signoff/precoder.toml -j "$function_jobs" --out build/signoff/ci-function \
    --only lock,design,bench,coverage,mutants
step fourstate make --no-print-directory fourstate
finish ci-function
tail -n 3 build/ci/ci-function.log

# The bench's BIST run must fail on the BIST that skips March C- elements.
step bench-faults make --no-print-directory bench-faults

# ---------------------------------------------------------------- checks at global placement
if finish gp; then
    begin ci-early signoff run signoff/precoder.toml -j "$flow_threads" --out build/signoff/ci-early \
        --early "$database"
    begin floorplan make --no-print-directory check-floorplan VARIANT=$variant THREADS=1 ODB="$database"
    begin floorplan-cases make --no-print-directory test-checks VARIANT=$variant ODB="$database"
    begin bist-bound make --no-print-directory bist-bound VARIANT=$variant THREADS=1
    finish floorplan
    finish floorplan-cases
    finish bist-bound
    finish ci-early
    tail -n 3 build/ci/ci-early.log
else
    for name in ci-early floorplan floorplan-cases bist-bound; do
        blocked $name gp
    done
fi

echo "load at end: $(cut -d ' ' -f 1-3 /proc/loadavg)"
echo "ci took $((SECONDS - begun)) s"
echo "$opened steps open as listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
