#!/bin/bash
# waits of each partition's cluster encoder for the next window, over every run of the top bench,
# then once with the window selection forced to stall, where the count must not be 0
# OUT=folder moves the build, and JOBS sets how many runs go side by side
set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/encoder_waits}
jobs=${JOBS:-4}
design=designs/periphery.json
stalled_run="+test=columns +seed=12 +stall_fetch=3"
mkdir -p "$out"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# sources and the bench's runs, as the design description lists them
files=$(python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
models = [path for macro in design["macros"] for path in macro.get("model", [])]
print(" ".join(dict.fromkeys(design["files"] + models + design["bench"]["files"])))' "$design") || {
    echo "encoder waits: FAIL, cannot read $design"
    exit 1
}
runs=$(python3 -c '
import json
import sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") || {
    echo "encoder waits: FAIL, cannot read the bench runs of $design"
    exit 1
}
for file in $files tests/encoder_waits_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "encoder waits: FAIL, missing source $file"
        exit 1
    fi
done
if ! command -v verilator >/dev/null; then
    echo "encoder waits: FAIL, verilator is not installed"
    exit 1
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module encoder_waits_tb -Itb -Irtl "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    $files tests/encoder_waits_tb.sv --Mdir "$out/obj" -o bench -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    >"$out/build.log" 2>&1 || {
    echo "encoder waits: FAIL, the bench does not build, see $out/build.log"
    exit 1
}

# every run of the bench, then the stalled one
index=0
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    index=$((index + 1))
    echo "$plusargs" >"$out/run$index.args"
done <<<"$runs"
echo "$stalled_run" >"$out/stalled.args"
if [ "$index" -eq 0 ]; then
    echo "encoder waits: FAIL, $design lists no bench runs"
    exit 1
fi

run_one() {
    local name=$1
    timeout 600 "$out/obj/bench" $(cat "$out/$name.args") >"$out/$name.log" 2>&1
    echo $? >"$out/$name.status"
}
export -f run_one
export out
rm -f "$out"/*.status
{
    seq 1 "$index" | sed 's/^/run/'
    echo stalled
} | xargs -P "$jobs" -I{} bash -c 'run_one {}'

# a table row: partition, cycles, reaching next, waits, followed sends, gaps, test cycles, test waits, test gaps
row='^ +[0-3]( +[0-9]+){8}$'
status=0
totals="0 0 0 0 0 0 0"
for number in $(seq 1 "$index"); do
    log=$out/run$number.log
    args=$(cat "$out/run$number.args")
    if [ "$(cat "$out/run$number.status")" = 124 ]; then
        echo "encoder waits: FAIL, $args did not end within 600 s, see $log"
        status=1
        continue
    fi
    if ! grep -q '^BENCH PASS' "$log"; then
        echo "encoder waits: FAIL, $args did not pass the bench, see $log"
        status=1
    fi
    if [ "$(grep -cE "$row" "$log")" -ne 4 ] || ! grep -qE '^ENCODER WAITS (PASS|FAIL)$' "$log"; then
        echo "encoder waits: FAIL, $args gave no complete count, see $log"
        status=1
        continue
    fi
    counts=$(grep -E "$row" "$log" | awk '{c += $2; h += $3; w += $4; s += $5; g += $6; tw += $8; tg += $9}
        END {print c, h, w, s, g, tw, tg}')
    printf '%-28s %s\n' "$args" "$(echo "$counts" |
        awk '{printf "%d cycles, %d reaching next, %d waits, %d followed sends, %d gaps; test mode %d waits, %d gaps", $1, $2, $3, $4, $5, $6, $7}')"
    if ! grep -q '^ENCODER WAITS PASS' "$log"; then
        echo "encoder waits: FAIL, $args, see $log"
        status=1
    fi
    totals=$(echo "$totals $counts" | awk '{for (i = 1; i <= 7; i++) printf "%d ", $i + $(i + 7)}')
done
read -r cycles held waits sends gaps test_waits test_gaps <<<"$totals"
echo "encoder waits over $index runs: $waits waits in $cycles partition cycles, $held of them holding a window that reaches into the next;" \
    "$gaps cycles dry after $sends followed windows; in test mode $test_waits waits and $test_gaps dry cycles"
if [ "$held" -eq 0 ] || [ "$sends" -eq 0 ]; then
    echo "encoder waits: FAIL, no run sent a followed window"
    status=1
fi

# the stalled run must show the waits that the count looks for
log=$out/stalled.log
stalled=$(grep -E "$row" "$log" | awk '{w += $4; g += $6} END {print w + 0, g + 0}')
read -r stalled_waits stalled_gaps <<<"$stalled"
echo "stalled run ($stalled_run): $stalled_waits waits, $stalled_gaps dry cycles"
if [ "$(grep -cE "$row" "$log")" -ne 4 ] || [ "$stalled_waits" -eq 0 ] || [ "$stalled_gaps" -eq 0 ] ||
    ! grep -q '^ENCODER WAITS FAIL' "$log"; then
    echo "encoder waits: FAIL, the stalled run did not show the waits it makes, see $log"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "ENCODER WAITS PASS"
else
    echo "ENCODER WAITS FAIL"
fi
exit $status
