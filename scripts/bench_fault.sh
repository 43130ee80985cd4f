#!/bin/bash
# ----------------------------------------------------------------------------
# bench_fault.sh
# One run of a precoder bench on RTL with a fault patch applied
# ----------------------------------------------------------------------------
#
# The run must end in BENCH FAIL with a line that matches EXPECT; anything
# else (the patch not applying, a build error, a pass, a crash, a time-out or
# a failure for another reason) fails this script.
#
#   scripts/bench_fault.sh --bench FILE --top MODULE --patch PATCH --test NAME --expect REGEX [--out DIR]

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/bench_fault
bench=tb/precoder_tb.sv
top=precoder_tb
patch_file=
test_name=
expect=
limit=300

while [ $# -gt 0 ]; do
    case $1 in
        --bench)   bench=$2; shift 2 ;;
        --top)     top=$2; shift 2 ;;
        --patch)   patch_file=$2; shift 2 ;;
        --test)    test_name=$2; shift 2 ;;
        --expect)  expect=$2; shift 2 ;;
        --out)     out=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        *)         echo "usage: $0 [--bench FILE --top MODULE] --patch PATCH --test NAME --expect REGEX [--out DIR] [--timeout SECONDS]"; exit 2 ;;
    esac
done

fail() {
    echo "BENCH-FAULT FAIL $*"
    exit 1
}

[ -n "$patch_file" ] && [ -n "$test_name" ] && [ -n "$expect" ] || fail "--patch, --test and --expect are all needed"
for tool in verilator patch python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$patch_file" ] || fail "no such fault patch: $patch_file"
[ -f "$bench" ] || fail "no such bench: $bench"

rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl "$out/src/"
patch -s -p1 -d "$out/src" < "$patch_file" || fail "patch $patch_file does not apply"
diff -rq rtl "$out/src/rtl" > /dev/null && fail "patch $patch_file changed nothing"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json unreadable"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "design.json unreadable"
files=()
for file in $sources; do
    files+=("$out/src/$file")
done

# The same build as the sign-off bench: Verilator --binary --timing, with the
# macros' models that signoff/precoder.toml names.
timeout "$limit" verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" \
    --top-module "$top" -o bench -j 4 \
    tb/macros/*.v tb/asap7_seq_models.v "${files[@]}" "$bench" > "$out/build.log" 2>&1 \
    || fail "bench build failed ($out/build.log)"

timeout "$limit" "$out/obj/bench" +test="$test_name" +period_ns="$period" > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "run time-out after $limit s"
last=$(grep -v -e '^$' -e '^- ' "$out/run.log" | tail -n 1)
[ "$last" = "BENCH FAIL" ] || fail "run of +test=$test_name did not end in BENCH FAIL (last line: $last)"
grep -E -m 3 -- "$expect" "$out/run.log" || fail "run of +test=$test_name failed, but no line matches: $expect"
echo "BENCH-FAULT PASS $patch_file: +test=$test_name fails as expected"
