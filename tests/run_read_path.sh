#!/bin/bash
# read latency from every bank and write latency into every bank, measured in the workload run
set -u
cd "$(dirname "$0")/.."

out=build/read_path
mkdir -p "$out"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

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
if ! command -v verilator >/dev/null; then
    echo "verilator is not installed"
    exit 1
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module read_path_tb -Itb -Irtl "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    $files tests/read_path_tb.sv --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    >"$out/build.log" 2>&1 || {
    echo "the read path bench does not build, see $out/build.log"
    exit 1
}

timeout 600 "$out/obj/bench" +test=workload +period_ns=12.475 >"$out/run.log" 2>&1
sed -n '/^read path/,/^READ PATH/p' "$out/run.log"
if ! grep -q '^BENCH PASS' "$out/run.log"; then
    echo "the workload run did not pass, see $out/run.log"
    exit 1
fi
grep -q '^READ PATH PASS' "$out/run.log"
