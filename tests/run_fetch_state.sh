#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/run_fetch_state.sh [--case chained_without_reset|entry_gate_closed]"
case_name=
while [ $# -gt 0 ]; do
    case "$1" in
        --case)
            case_name=${2:-}
            shift
            ;;
        *)
            echo "$usage"
            exit 1
            ;;
    esac
    shift
done
case "$case_name" in
    "")
        ;;
    chained_without_reset)
        case_test=reset_chained
        ;;
    entry_gate_closed)
        case_test=test_mode_entries
        ;;
    *)
        echo "unknown case '$case_name'; $usage"
        exit 1
        ;;
esac
tests="reset_chained test_mode_entries"

out=${OUT:-build/fetch_state}
run_dir=$out/${case_name:-rtl}
mkdir -p "$run_dir"
if [ -z "${PDK_ROOT:-}" ]; then
    echo "fetch state: FAIL, PDK_ROOT is not set"
    exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
case_patch=tests/cases/fetch_state/$case_name.patch

# sources, copied so that a case can patch them
design=designs/column_readout.json
files=$(python3 -c '
import json
import sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
    echo "fetch state: FAIL, cannot read $design"
    exit 1
}
for file in $files tests/fetch_state_tb.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" ${case_name:+$case_patch}; do
    if [ ! -f "$file" ]; then
        echo "fetch state: FAIL, missing file $file"
        exit 1
    fi
done
for tool in verilator python3 patch; do
    if ! command -v "$tool" >/dev/null; then
        echo "fetch state: FAIL, $tool is not installed"
        exit 1
    fi
done
rm -rf "$run_dir/src" "$run_dir/obj"
mkdir -p "$run_dir/src/rtl"
cp $files "$run_dir/src/rtl/" || {
    echo "fetch state: FAIL, cannot copy the sources"
    exit 1
}
if [ -n "$case_name" ]; then
    patch -s -p1 -d "$run_dir/src" <"$case_patch" || {
        echo "fetch state: FAIL, $case_patch does not apply"
        exit 1
    }
fi

# build
# The runs take a second, so the bench is compiled without optimisation.
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -Wno-UNOPTFLAT --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= --top-module fetch_state_tb \
    "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" $(sed "s|rtl/|$run_dir/src/rtl/|g" <<<"$files") \
    tests/fetch_state_tb.sv --Mdir "$run_dir/obj" -o bench -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    >"$run_dir/build.log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
    echo "fetch state: FAIL, the bench did not build within 1800 s, see $run_dir/build.log"
    exit 1
elif [ "$status" -ne 0 ]; then
    echo "fetch state: FAIL, the bench does not build, see $run_dir/build.log"
    exit 1
fi

# runs, with a random start for the registers that no reset reaches
failed=
for test in $tests; do
    log=$run_dir/$test.log
    timeout 300 "$run_dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=$test +period_ns=12.475 \
        >"$log" 2>&1
    status=$?
    grep ' error: ' "$log" | head -n 3
    if [ "$status" -eq 124 ]; then
        echo "$test: did not end within 300 s, see $log"
        failed="$failed $test"
    elif [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] &&
        ! grep -q '^BENCH FAIL' "$log"; then
        echo "$test: pass"
    else
        echo "$test: $(grep -m1 '^BENCH FAIL' "$log" || echo "no verdict (exit $status), see $log")"
        failed="$failed $test"
    fi
done

# verdict
if [ -z "$case_name" ]; then
    if [ -n "$failed" ]; then
        echo "fetch state: FAIL,$failed"
        exit 1
    fi
    echo "fetch state: PASS, $(wc -w <<<"$tests") tests"
    exit 0
fi
if [ "$failed" != " $case_test" ]; then
    echo "fetch state case $case_name: expected $case_test alone to fail, found '${failed# }'"
    exit 1
fi
echo "fetch state case $case_name: FAIL in $case_test alone, as it must"
