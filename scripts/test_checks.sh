#!/bin/bash
# ----------------------------------------------------------------------------
# test_checks.sh
# The floorplan check must fail on each bad case
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
placed=${1:-build/precoder/lvt/placed.odb}
status=0

run_check() {
    openroad -python -exit -no_splash scripts/check_floorplan.py --odb "$placed" "$@" \
        > build/precoder/check_case.log 2>&1
}

if [ ! -f "$placed" ]; then
    echo "test_checks: $placed is missing"
    exit 1
fi

# good database
if run_check; then
    echo "PASS  placed database passes"
else
    echo "FAIL  placed database fails the check"
    grep '^FAIL' build/precoder/check_case.log
    status=1
fi

# bad cases
for case in tests/cases/floorplan_*.py tests/cases/floorplan_*.mk; do
    if [[ $case == *.py ]]; then
        run_check --edit "$case"
    else
        run_check --config "$case"
    fi
    if [ $? -eq 0 ]; then
        echo "FAIL  $case passes the check"
        status=1
    else
        echo "PASS  $case fails as it must:"
        grep '^FAIL' build/precoder/check_case.log | sed 's/^/        /'
    fi
done
exit $status
