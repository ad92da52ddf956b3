#!/bin/bash
# usage: tests/check_event_model.sh [test ...]
# DESIGN names another design description. SIMULATE may hold another simulator's command, which is given the sources, --top and the plusargs.
set -u
cd "$(dirname "$0")/.."

tests=${*:-"workload backpressure overflow slots queue stamps clk_reset ring_reset reset_sweep random columns bunch_reset"}
out=${OUT:-build/event_model}
mkdir -p "$out"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
library="-DFUNCTIONAL -DUNIT_DELAY= $cells/primitives.v -v $cells/sky130_fd_sc_hd.v"

design=${DESIGN:-designs/periphery.json}
files=$(DESIGN="$design" python3 -c '
import json
import os
design = json.load(open(os.environ["DESIGN"]))
models = [path for macro in design["macros"] for path in macro.get("model", [])]
print(" ".join(dict.fromkeys(design["files"] + models + design["bench"]["files"])))') || {
    echo "cannot read $design"
    exit 1
}
for file in $files; do
    if [ ! -f "$file" ]; then
        echo "missing source $file"
        exit 1
    fi
done

if [ -z "${SIMULATE:-}" ]; then
    if ! command -v verilator >/dev/null; then
        echo "verilator is not installed"
        exit 1
    fi
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY $library \
        --top-module periphery_tb -Itb -Irtl $files --Mdir "$out/obj" -o bench -j 4 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" >"$out/build.log" 2>&1 || {
        echo "the bench does not build, see $out/build.log"
        exit 1
    }
fi

passed=0
failed=0
for test in $tests; do
    trace="$out/$test.trace"
    if [ -z "${SIMULATE:-}" ]; then
        timeout 600 "$out/obj/bench" +test="$test" +trace +period_ns=12.475 >"$trace" 2>&1
    else
        timeout 600 $SIMULATE --timescale 1ns/1ps $library -Itb -Irtl $files --top periphery_tb +test="$test" +trace \
            +period_ns=12.475 >"$trace" 2>&1
    fi
    verdict=$(grep -v '^TRACE ' "$trace" | grep -E '^BENCH (PASS|FAIL)' | tail -1)
    # the columns test raises test_mode once while a frame is fetched
    test_mode_frames=0
    if [ "$test" = columns ]; then
        test_mode_frames=1
    fi
    model=$(python3 model/event_model.py --test-mode-frames $test_mode_frames "$trace")
    status=$?
    echo "$test: bench ${verdict:-gave no verdict}; ${model##*$'\n'}"
    if [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "$model" | head -5
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
