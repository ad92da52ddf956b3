#!/bin/bash
# usage: eco/run_bench.sh OUT [--netlist TOP PARTITION] [--flag-failure]
# DESIGN names the description whose bench, runs and macro models are used, SOURCES the one whose RTL is
# simulated (default DESIGN), RUNS an extended regular expression that picks runs by their plusargs.
# With --flag-failure the result is inverted: it passes only when the bench fails, and on the header 1
# bunch_reset check alone.
set -u
cd "$(dirname "$0")/.."

out=${1:?usage: eco/run_bench.sh OUT [--netlist TOP PARTITION] [--flag-failure]}
shift
top_netlist=
partition_netlist=
flag_failure=0
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist)
            top_netlist=${2:-}
            partition_netlist=${3:-}
            shift 3 || { echo "--netlist takes the top's and the partition's netlists"; exit 1; }
            ;;
        --flag-failure)
            flag_failure=1
            shift
            ;;
        *)
            echo "unknown option $1"
            exit 1
            ;;
    esac
done

design=${DESIGN:-designs/periphery_eco.json}
sources=${SOURCES:-$design}
partition=column_readout
flag_message='bunch_reset flag is [01], expected [01]'
mkdir -p "$out"
rm -f "$out"/run_*.log
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# sources, bench and runs from the design descriptions
DESIGN="$design" SOURCES="$sources" NETLIST="$top_netlist" PARTITION="$partition" OUT="$out" python3 -c '
import json
import os
design = json.load(open(os.environ["DESIGN"]))
sources = json.load(open(os.environ["SOURCES"]))
netlist = os.environ["NETLIST"] != ""
models = [path for macro in design["macros"] if not (netlist and macro["name"] == os.environ["PARTITION"])
          for path in macro.get("model", [])]
rtl = [] if netlist else sources["files"]
folders = dict.fromkeys(os.path.dirname(path) for path in rtl)
out = os.environ["OUT"]
open(out + "/files.txt", "w").write("\n".join(dict.fromkeys(rtl + models + design["bench"]["files"])) + "\n")
open(out + "/include.txt", "w").write("\n".join(dict.fromkeys(design["bench"]["inc"] + list(folders))) + "\n")
open(out + "/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
open(out + "/period.txt", "w").write("%s\n" % design["clocks"][0]["period_ns"])
print(design["bench"]["top"])' >"$out/bench_top.txt" || {
    echo "cannot read $design or $sources"
    exit 1
}
bench_top=$(cat "$out/bench_top.txt")
files=$(cat "$out/files.txt")
includes=$(sed 's/^/-I/' "$out/include.txt")
period=$(cat "$out/period.txt")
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

# a routed netlist with the partition's netlist in each copy and the bench's models of the sequential cells
models=
if [ -n "$top_netlist" ]; then
    for netlist in "$top_netlist" "$partition_netlist"; do
        if [ ! -s "$netlist" ]; then
            echo "missing netlist $netlist"
            exit 1
        fi
    done
    if ! grep -q "^module periphery\b" "$top_netlist"; then
        echo "$top_netlist holds no module periphery"
        exit 1
    fi
    if ! grep -q "^module $partition\b" "$partition_netlist"; then
        echo "$partition_netlist holds no module $partition"
        exit 1
    fi
    copies=$(grep -c "^ *$partition u_column[0-3] " "$top_netlist")
    if [ "$copies" -ne 4 ]; then
        echo "$top_netlist places $copies copies of $partition, not 4"
        exit 1
    fi
    models=tests/cases/sequential_cells.v
    for cell in $(cat "$top_netlist" "$partition_netlist" |
        grep -oE '^\s*sky130_fd_sc_hd__(s?e?df[a-z]+|s?dlclkp|dl[rx][a-z]+)_[0-9]+\b' | sort -u); do
        if ! grep -q "^module $cell " "$models"; then
            echo "no model of the sequential cell $cell in $models"
            exit 1
        fi
    done
    files="$files $partition_netlist $top_netlist"
fi

timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module "$bench_top" $includes "$cells/primitives.v" $models \
    -v "$cells/sky130_fd_sc_hd.v" $files --Mdir "$out/obj" -o bench -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" >"$out/build.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "the bench did not build within 1800 s, see $out/build.log"
    exit 1
elif [ $status -ne 0 ]; then
    echo "the bench does not build, see $out/build.log"
    exit 1
fi

# runs, four at a time
run_limit=${RUN_LIMIT:-600}
grep -E "${RUNS:-.}" "$out/runs.txt" | awk '{print NR" "$0}' >"$out/picked.txt"
if [ ! -s "$out/picked.txt" ]; then
    echo "no run of $design matches '${RUNS:-.}'"
    exit 1
fi
OUT="$out" PERIOD="$period" LIMIT="$run_limit" xargs -P 4 -L 1 bash -c \
    'number=$0; timeout "$LIMIT" "$OUT/obj/bench" "$@" +period_ns="$PERIOD" >"$OUT/run_$number.log" 2>&1; echo $? >"$OUT/run_$number.status"' \
    <"$out/picked.txt"

passed=0
failed=0
flagged=0
other=0
while read -r number plusargs; do
    log=$out/run_$number.log
    status=$(cat "$out/run_$number.status" 2>/dev/null || echo none)
    errors=$(grep -E '^ERROR at ' "$log")
    if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qE '^BENCH FAIL|%Error' "$log"; then
        verdict=pass
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        if [ "$status" = 124 ]; then
            verdict="timed out after $run_limit s"
            other=$((other + 1))
        elif [ -n "$errors" ] && ! echo "$errors" | grep -vqE "$flag_message"; then
            verdict="fail on the bunch_reset flag"
            flagged=$((flagged + 1))
        else
            verdict=fail
            other=$((other + 1))
        fi
    fi
    echo "$plusargs: $verdict"
    echo "$errors" | grep . | head -n 2 | sed 's/^/    /'
done <"$out/picked.txt"
echo "$passed passed, $failed failed ($flagged on the bunch_reset flag alone)"

if [ $flag_failure -eq 1 ]; then
    [ $flagged -gt 0 ] && [ $other -eq 0 ]
else
    [ $failed -eq 0 ]
fi
