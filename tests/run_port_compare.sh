#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/run_port_compare.sh [column_readout|periphery] [--case NAME]"
level=column_readout
case_name=
while [ $# -gt 0 ]; do
    case "$1" in
        column_readout | periphery)
            level=$1
            ;;
        --case)
            case_name=${2:-}
            if [ -z "$case_name" ]; then
                echo "$usage"
                exit 1
            fi
            shift
            ;;
        *)
            echo "$usage"
            exit 1
            ;;
    esac
    shift
done

# the top is traced by its own wrapper, in its own folder
if [ "$level" = column_readout ]; then
    check="port compare"
    wrapper=tests/port_compare_tb.sv
    wrapper_top=port_compare_tb
    out=${OUT:-build/port_compare}
else
    check="top port compare"
    wrapper=tests/port_compare_top_tb.sv
    wrapper_top=port_compare_top_tb
    out=${OUT:-build/port_compare_top}
fi

case_script=
if [ -n "$case_name" ]; then
    case_script=tests/cases/port_compare/$case_name.sh
    if [ ! -f "$case_script" ]; then
        echo "$check: FAIL, no case $case_script; $usage"
        exit 1
    fi
fi

run_dir=$out
if [ -n "$case_name" ]; then
    run_dir=$out/case/$case_name
fi
mkdir -p "$out" "$run_dir"
if [ -z "${PDK_ROOT:-}" ]; then
    echo "$check: FAIL, PDK_ROOT is not set"
    exit 1
fi
for tool in verilator python3 git flock sha256sum timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "$check: FAIL, $tool is not installed"
        exit 1
    fi
done
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
jobs=${JOBS:-4}
if [ "$jobs" -gt 4 ]; then
    jobs=4
fi

# Release 1.5 is the reference, with the configuration crossing of this tree. That crossing counts the
# configuration as loaded five edges later after a reset, which would move every top run from its first
# frame on; the four-state runs check the crossing itself.
release=1.5
reference=860ada2
reference_current=${REFERENCE_CURRENT-rtl/config_crossing.v}
design=designs/$level.json
reference_design=$run_dir/reference_design.json
if ! git show "$reference:$design" >"$reference_design" 2>/dev/null; then
    echo "$check: FAIL, cannot read $design at $reference"
    exit 1
fi

read_design() {
    python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
key = sys.argv[2]
if key == "files":
    print(" ".join(design["files"]))
elif key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "bench":
    print(" ".join(design["bench"]["files"]))
elif key == "top":
    print(design["bench"]["top"])
elif key == "models":
    models = [path for macro in design["macros"] for path in macro.get("model", []) if path not in design["files"]]
    print(" ".join(dict.fromkeys(models)))
else:
    print("\n".join(design["bench"]["plusargs"]))' "$1" "$2"
}
current_files=$(read_design "$design" files) &&
    reference_files=$(read_design "$reference_design" files) &&
    period=$(read_design "$design" period) &&
    bench_files=$(read_design "$design" bench) &&
    bench_top=$(read_design "$design" top) &&
    models=$(read_design "$design" models) &&
    runs=$(read_design "$design" runs) || {
    echo "$check: FAIL, cannot read the files, clocks or bench of $design"
    exit 1
}
if [ "$bench_top" != "${level}_tb" ]; then
    echo "$check: FAIL, the bench top is $bench_top, not ${level}_tb"
    exit 1
fi
for file in $models $bench_files $wrapper "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $case_script; do
    if [ ! -f "$file" ]; then
        echo "$check: FAIL, missing file $file"
        exit 1
    fi
done

# sources of one build, copied into its own folder
# The copy is taken first and built from, so that a change to rtl/ during the run cannot mix two versions.
stage_sources() {
    local name=$1
    local folder=$2
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    local file
    if [ "$name" = reference ]; then
        for file in $reference_files; do
            if [[ " $reference_current " == *" $file "* ]]; then
                cp "$file" "$folder/$file" || {
                    echo "$check: FAIL, cannot copy $file"
                    return 1
                }
                continue
            fi
            git show "$reference:$file" >"$folder/$file" 2>/dev/null || {
                echo "$check: FAIL, cannot extract $file at $reference"
                return 1
            }
        done
        echo "$reference_files" >"$folder/files"
        return 0
    fi
    for file in $current_files; do
        cp "$file" "$folder/$file" || {
            echo "$check: FAIL, cannot copy $file"
            return 1
        }
    done
    echo "$current_files" >"$folder/files"
    if [ "$name" = spoiled ]; then
        bash "$case_script" "$folder" >"$folder/expected" || {
            echo "$check: FAIL, $case_script changed nothing in $folder"
            return 1
        }
    fi
}

# A case run takes the reference that the plain run built, so a bench is built again only when its command,
# one of its sources or its case script has changed, and under a lock, since make can start both at once.
build_bench() {
    local name=$1
    local folder=$2
    mkdir -p "$folder"
    (
        flock 9
        stage_sources "$name" "$folder/stage" || exit 1
        local sources
        sources=$(sed "s|[^ ]\+|$folder/src/&|g" "$folder/stage/files")

        # The runs take seconds, so the bench is compiled without optimisation, which builds it in
        # a sixth of the time that -O1 takes.
        local build=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -DFUNCTIONAL
            -DUNIT_DELAY= --top-module $wrapper_top -Itb "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v"
            $sources $models $bench_files $wrapper --Mdir "$folder/obj" -o bench -j 2
            -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0")
        local stamp
        stamp=$( (
            printf '%s\n' "${build[@]}"
            (cd "$folder/stage" && sha256sum $(cat files))
            sha256sum "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $models $bench_files $wrapper
            if [ "$name" = spoiled ]; then
                sha256sum "$case_script"
            fi
        ) | sha256sum | cut -d' ' -f1)
        if [ -x "$folder/obj/bench" ] && [ -d "$folder/src" ] && [ "$(cat "$folder/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
            rm -rf "$folder/stage"
            exit 0
        fi
        rm -rf "$folder/src" "$folder/obj"
        mv "$folder/stage" "$folder/src"
        timeout 1800 "${build[@]}" >"$folder/build.log" 2>&1
        local status=$?
        if [ "$status" -eq 124 ]; then
            echo "$check: FAIL, the $name bench did not build within 1800 s, see $folder/build.log"
            exit 1
        elif [ "$status" -ne 0 ]; then
            echo "$check: FAIL, the $name bench does not build, see $folder/build.log"
            exit 1
        fi
        echo "$stamp" >"$folder/obj/stamp"
    ) 9>"$folder.lock"
}

# both builds side by side, two cores each
if [ -z "$case_name" ]; then
    other=current
    other_folder=$out/current
    other_label=current
else
    other=spoiled
    other_folder=$run_dir/spoiled
    other_label=$case_name
fi
build_bench reference "$out/reference" &
reference_build=$!
build_bench "$other" "$other_folder" &
other_build=$!
build_status=0
wait "$reference_build" || build_status=1
wait "$other_build" || build_status=1
if [ "$build_status" -ne 0 ]; then
    echo "$check: FAIL, a bench did not build"
    exit 1
fi
echo "reference: release $release ($reference) with ${reference_current:-no file} of this tree, $(wc -w <"$out/reference/src/files") files"
echo "$other_label: $(wc -w <"$other_folder/src/files") files, sources $(cd "$other_folder/src" &&
    sha256sum $(cat files) | sha256sum | cut -c1-12)"

# every run on both benches, with sign-off's simulator seed and clock period
index=0
rm -rf "$run_dir/runs"
mkdir -p "$run_dir/runs"
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    index=$((index + 1))
    echo "$plusargs" >"$run_dir/runs/$index.args"
    for side in reference "$other"; do
        echo "$index $side"
    done >>"$run_dir/runs/list"
done <<<"$runs"
if [ "$index" -eq 0 ]; then
    echo "$check: FAIL, $design lists no bench runs"
    exit 1
fi

run_limit=600
run_one() {
    local number=$1
    local side=$2
    local program=$out/reference/obj/bench
    if [ "$side" != reference ]; then
        program=$other_folder/obj/bench
    fi
    local prefix=$run_dir/runs/$number.$side
    timeout "$run_limit" "$program" +verilator+seed+1 $(cat "$run_dir/runs/$number.args") +period_ns="$period" \
        +clk_trace="$prefix.clk" +ring_trace="$prefix.ring" >"$prefix.log" 2>&1
    echo $? >"$prefix.status"
}
export -f run_one
export out run_dir other_folder period run_limit
xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1"' <"$run_dir/runs/list"

# traces compared line by line
python3 -c '
import os
import re
import sys

folder, other, label, count, limit, check, release = sys.argv[1:]
count = int(count)
failed = False
totals = {"clk": 0, "ring": 0}
firsts = {}


def bench_trouble(prefix):
    status = open(prefix + ".status").read().strip()
    if status == "124":
        return "did not end within %s s" % limit
    text = open(prefix + ".log", errors="replace").read()
    if re.search(r"^BENCH FAIL", text, re.M):
        return re.search(r"^BENCH FAIL.*", text, re.M)[0]
    if not re.search(r"^BENCH PASS", text, re.M):
        return "ended without BENCH PASS (exit %s)" % status
    return None


def compare(number, clock, first_path, second_path):
    """(cycles, problem) of one pair of traces."""
    try:
        first = open(first_path).read().splitlines()
        second = open(second_path).read().splitlines()
    except OSError as error:
        return 0, "no %s trace: %s" % (clock, error)
    if len(first) < 2 or len(second) < 2:
        return 0, "empty %s trace" % clock
    if first[0] != second[0]:
        return 0, "the %s traces name different signals" % clock
    names = first[0].split()
    if len(first[1].split()) != len(names):
        return 0, "the %s trace header names %d fields, its first line holds %d" % (
            clock, len(names), len(first[1].split()))
    for line, (old, new) in enumerate(zip(first[1:], second[1:])):
        if old == new:
            continue
        old_fields = old.split()
        new_fields = new.split()
        if len(old_fields) != len(names) or len(new_fields) != len(names):
            return line, "unparsed %s trace line %d" % (clock, line + 2)
        for name, old_value, new_value in zip(names, old_fields, new_fields):
            if old_value != new_value:
                firsts.setdefault(number, []).append(name)
                return line, "differs at %s cycle %s on %s: %s %s, %s %s" % (
                    clock, old_fields[0], name, release, old_value, label, new_value)
    if len(first) != len(second):
        return min(len(first), len(second)) - 1, "%s trace lengths differ: %s %d cycles, %s %d" % (
            clock, release, len(first) - 1, label, len(second) - 1)
    return len(first) - 1, None


for number in range(1, count + 1):
    args = open(os.path.join(folder, "%d.args" % number)).read().strip()
    name = ",".join(part.lstrip("+") for part in args.split())
    problems = []
    for side, side_label in (("reference", release), (other, label)):
        trouble = bench_trouble(os.path.join(folder, "%d.%s" % (number, side)))
        if trouble:
            problems.append("%s bench %s" % (side_label, trouble))
    cycles = {}
    for clock in ("clk", "ring"):
        cycles[clock], problem = compare(number, clock, *(os.path.join(folder, "%d.%s.%s" % (number, side, clock))
                                                  for side in ("reference", other)))
        if problem:
            problems.append(problem)
    totals["clk"] += cycles["clk"]
    totals["ring"] += cycles["ring"]
    verdict = "equal" if not problems else "FAIL, " + "; ".join(problems)
    print("%-24s %7d clk %6d ring_clk cycles  %s" % (name, cycles["clk"], cycles["ring"], verdict))
    failed = failed or bool(problems)

open(os.path.join(folder, "first_differences"), "w").write("".join("%d %s\n" % (number, " ".join(names))
                                                               for number, names in sorted(firsts.items())))
total = totals["clk"] + totals["ring"]
if failed:
    print("%s: FAIL, %d runs, %d clk and %d ring_clk cycles compared" % (check, count, totals["clk"], totals["ring"]))
    sys.exit(1)
print("%s: PASS, %d runs, %d cycles equal (%d clk, %d ring_clk)" % (check, count, total, totals["clk"], totals["ring"]))
' "$run_dir/runs" "$other" "$other_label" "$index" "$run_limit" "$check" "$release" | tee "$run_dir/port_compare.txt"
status=${PIPESTATUS[0]}
if [ -z "$case_name" ]; then
    exit "$status"
fi

# the spoiled case must fail, with each run first differing on the signal that the case changed
expected=$(cat "$other_folder/src/expected")
if grep -q "^$check: PASS" "$run_dir/port_compare.txt" || [ "$status" -eq 0 ]; then
    echo "$check case $case_name: the comparison passed a spoiled $level"
    exit 1
fi
found=$(cut -d' ' -f2- "$run_dir/runs/first_differences" | tr ' ' '\n' | sort -u | paste -sd, -)
differing=$(grep -c . "$run_dir/runs/first_differences")
if [ "$found" != "$expected" ] || [ "$differing" -ne "$index" ]; then
    echo "$check case $case_name: expected every run to differ first on $expected, found '$found' in $differing of $index runs"
    exit 1
fi
echo "$check case $case_name: FAIL on $expected in all $index runs, as it must"
