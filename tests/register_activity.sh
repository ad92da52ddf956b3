#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/register_activity.sh column_readout|periphery [--rtl DIR] [--netlist FILE] [--out DIR]
       [--by-vector [--run DIR] [--final FILE]]"
level=
rtl_dir=rtl
netlist=
out=
by_vector=
run=
final=
while [ $# -gt 0 ]; do
    case "$1" in
        --by-vector)
            by_vector=yes
            ;;
        --rtl | --netlist | --out | --run | --final)
            if [ $# -lt 2 ]; then
                echo "$usage"
                exit 1
            fi
            case "$1" in
                --rtl) rtl_dir=${2%/} ;;
                --netlist) netlist=$2 ;;
                --out) out=$2 ;;
                --run) run=${2%/} ;;
                --final) final=$2 ;;
            esac
            shift
            ;;
        -*)
            echo "$usage"
            exit 1
            ;;
        *)
            level=$1
            ;;
    esac
    shift
done
if [ -z "$level" ] || { [ -z "$by_vector" ] && [ -n "$run$final" ]; }; then
    echo "$usage"
    exit 1
fi
name="register activity of $level"
design=designs/$level.json
netlist=${netlist:-build/$level/1_synth.v}
if [ -z "$out" ]; then
    out=build/power_breakdown/activity/$level
    if [ "$rtl_dir" != rtl ]; then
        out=${out}_$(basename "$rtl_dir")
    fi
fi
mkdir -p "$out"
table=$out/register_activity.txt
rm -f "$table"
vectors=
vector_table=
run=${run:-build/signoff/$level}
final=${final:-build/$level/7_final.v}
if [ -n "$by_vector" ]; then
    vectors=$out/vectors.tsv
    vector_table=$out/register_vectors.txt
    rm -f "$vectors" "$vector_table"
    for file in "$run/report.json" "$run/power/instances.tsv" "$final"; do
        if [ ! -s "$file" ]; then
            echo "$name: FAIL, missing file $file"
            exit 1
        fi
    done
fi
for tool in verilator python3 sha256sum; do
    if ! command -v "$tool" >/dev/null; then
        echo "$name: FAIL, $tool is not installed"
        exit 1
    fi
done
if [ -z "${PDK_ROOT:-}" ]; then
    echo "$name: FAIL, PDK_ROOT is not set"
    exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# sources, the RTL from the given folder
settings=$(DESIGN="$design" RTL="$rtl_dir" python3 -c '
import json
import os
design = json.load(open(os.environ["DESIGN"]))
def moved(path):
    return os.path.join(os.environ["RTL"], os.path.basename(path)) if path.startswith("rtl/") else path
sources = [moved(path) for path in design["files"]]
models = [moved(path) for macro in design["macros"] for path in macro.get("model", [])]
bench = design["bench"]
resets = [design["reset"]] + design.get("more_resets", [])
print(" ".join(dict.fromkeys(sources + models + bench["files"])))
print(bench["top"])
print(bench["plusargs"][0])
print(" ".join(include for include in bench.get("inc", [])))
print(" ".join("%s:%s" % (reset["port"], reset["active"]) for reset in resets))
print(next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"))') || {
    echo "$name: FAIL, cannot read $design"
    exit 1
}
files=$(sed -n 1p <<<"$settings")
bench_top=$(sed -n 2p <<<"$settings")
workload=$(sed -n 3p <<<"$settings")
includes=$(sed -n 4p <<<"$settings")
resets=$(sed -n 5p <<<"$settings")
period=$(sed -n 6p <<<"$settings")
if [ "$workload" != "+test=workload" ]; then
    echo "$name: FAIL, the first run of $design is '$workload', not the workload"
    exit 1
fi
for file in $files tests/register_activity_tb.sv tests/register_activity.py scripts/power_breakdown.py \
    "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    if [ ! -s "$file" ]; then
        echo "$name: FAIL, missing file $file"
        exit 1
    fi
done

# The groups come from a synthesized netlist, so it must be of the same RTL: the synthesis stamp beside it
# lists the content of every RTL file it read.
stamp=${netlist%.v}.sha256
if [ ! -s "$stamp" ]; then
    echo "$name: FAIL, no synthesis stamp $stamp beside the netlist"
    exit 1
fi
differing=
while read -r hash path; do
    case "$path" in
        rtl/*)
            file=$rtl_dir/$(basename "$path")
            if [ ! -f "$file" ] || [ "$(sha256sum <"$file" | cut -d' ' -f1)" != "$hash" ]; then
                differing="$differing $(basename "$path")"
            fi
            ;;
    esac
done <"$stamp"
if ! grep -q ' rtl/' "$stamp"; then
    echo "$name: FAIL, $stamp lists no RTL file"
    exit 1
fi
if [ -n "$differing" ]; then
    echo "$name: FAIL, $netlist was synthesized from other RTL than $rtl_dir (differing:$differing)"
    exit 1
fi

# register groups of the netlist, and the macros left out of the dump
PYTHONPATH=scripts NETLIST="$netlist" LEVEL="$level" GROUPS_FILE="$out/groups.tsv" CONFIG="$out/trace.vlt" \
    VECTORS="$vectors" RUN="$run" FINAL="$final" python3 -c '
import csv
import hashlib
import json
import os
import re
import sys
import power_breakdown as breakdown
level = os.environ["LEVEL"]
try:
    netlist = breakdown.Netlist(os.environ["NETLIST"])
    if netlist.module != level:
        raise breakdown.Failure("%s holds module %s" % (os.environ["NETLIST"], netlist.module))
    rows, groups = breakdown.classify(netlist)
except breakdown.Failure as failure:
    print("register activity of %s: FAIL, %s" % (level, failure))
    sys.exit(1)
lines = ["register\tgroup\tclock\troot\tedge\tinstance"]
for name in sorted(groups):
    info = groups[name]
    unit = rows[name][0]
    copy = ",".join(re.findall(r"\[(\d+)\]", name)[:unit.count("[*]")])
    lines.append("\t".join((name,) + info["group"] + (info["root"], "falling" if info["falling"] else "rising", copy)))
open(os.environ["GROUPS_FILE"], "w").write("\n".join(lines) + "\n")
macros = sorted({re.sub(r"\[\d+\]", "*", name) for name, row in rows.items() if row[2] == "macro"})
config = ["`verilator_config"] + ["tracing_off -scope \"register_activity_tb.bench.dut.%s\"" % name for name in macros]
open(os.environ["CONFIG"], "w").write("\n".join(config) + "\n")
if not os.environ["VECTORS"]:
    sys.exit(0)

# The power comes from the final netlist of the sign-off run, so that run must have been made from this
# synthesized netlist: its flip-flops keep their names through the layout.
run = os.environ["RUN"]
watts = {}
try:
    report = json.load(open(os.path.join(run, "report.json")))
    with open(os.path.join(run, "power", "instances.tsv")) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
except (OSError, ValueError, KeyError, TypeError) as error:
    print("register activity of %s: FAIL, cannot read the run %s: %s" % (level, run, error))
    sys.exit(1)
synthesized = report.get("inputs", {}).get("build/%s/1_synth.v" % level)
if synthesized is None:
    print("register activity of %s: FAIL, %s/report.json names no synthesized netlist" % (level, run))
    sys.exit(1)
if synthesized != hashlib.sha256(open(os.environ["NETLIST"], "rb").read()).hexdigest():
    print("register activity of %s: FAIL, the run %s was not made from %s" % (level, run, os.environ["NETLIST"]))
    sys.exit(1)
try:
    final = breakdown.Netlist(os.environ["FINAL"])
    final_rows, final_groups = breakdown.classify(final)
except breakdown.Failure as failure:
    print("register activity of %s: FAIL, %s" % (level, failure))
    sys.exit(1)
problems = []
lines = ["register\tsource\tclock\tmw"]
for name in sorted(final_groups):
    info = final_groups[name]
    if info["gated"]:
        continue
    if name in groups:
        source = "rtl"
        if [groups[name][key] for key in ("gated", "root", "falling")] != [False, info["root"], info["falling"]]:
            problems.append("%s has another clock in %s" % (name, os.environ["FINAL"]))
    elif final_rows[name][0] == "spare cells":
        source = "spare"
    else:
        problems.append("%s of %s is not in %s" % (name, os.environ["FINAL"], os.environ["NETLIST"]))
        continue
    if name not in watts or watts[name][0] != final.instances[name][0]:
        problems.append("%s has no row of its cell in the run" % name)
        continue
    lines.append("%s\t%s\t%s\t%.6f" % (name, source, info["root"], watts[name][1]))
problems += ["%s of %s is not in %s" % (name, os.environ["NETLIST"], os.environ["FINAL"])
             for name in groups if name not in final_groups]
if problems:
    print("register activity of %s: FAIL, %d free-clock registers disagree between the netlists and the run: %s" % (
        level, len(problems), "; ".join(problems[:5])))
    sys.exit(1)
open(os.environ["VECTORS"], "w").write("\n".join(lines) + "\n")' || exit 1

# build
include_options=
for include in $includes; do
    include_options="$include_options -I$include"
done
build=(verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
    -DFUNCTIONAL -DUNIT_DELAY= -DBENCH="$bench_top" --top-module register_activity_tb $include_options -I"$rtl_dir"
    "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" "$out/trace.vlt" $files tests/register_activity_tb.sv)
inputs=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/trace.vlt" $files tests/register_activity_tb.sv)
stamp_now=$( (
    printf '%s\n' "${build[@]}"
    sha256sum "${inputs[@]}"
) | sha256sum | cut -d' ' -f1)
if [ ! -x "$out/obj/bench" ] || [ "$(cat "$out/obj/stamp" 2>/dev/null)" != "$stamp_now" ]; then
    rm -f "$out/obj/stamp"
    timeout 1800 "${build[@]}" --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
        >"$out/build.log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
        echo "$name: FAIL, the bench did not build within 1800 s, see $out/build.log"
        exit 1
    elif [ "$status" -ne 0 ]; then
        echo "$name: FAIL, the bench does not build, see $out/build.log"
        exit 1
    fi
    echo "$stamp_now" >"$out/obj/stamp"
fi

# workload run
vcd=$out/workload.vcd
rm -f "$vcd"
run_limit=900
timeout "$run_limit" "$out/obj/bench" $workload +period_ns="$period" +vcd="$vcd" >"$out/run.log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, the workload run did not end within $run_limit s, see $out/run.log"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log"; then
    grep '^ERROR\|^BENCH FAIL\|%Error' "$out/run.log" | head -n 5
    echo "$name: FAIL, the workload run did not pass, see $out/run.log"
    exit 1
fi
if [ ! -s "$vcd" ]; then
    echo "$name: FAIL, the run wrote no $vcd"
    exit 1
fi

# changes at each edge
reset_options=
for reset in $resets; do
    reset_options="$reset_options --reset $reset"
done
vector_options=
if [ -n "$by_vector" ]; then
    vector_options="--by-vector $vectors --vector-table $vector_table --run $run"
fi
python3 tests/register_activity.py "$level" --groups "$out/groups.tsv" --vcd "$vcd" \
    --scope register_activity_tb.bench.dut $reset_options --table "$table" $vector_options
status=$?
if [ "$status" -eq 0 ] && [ -z "${KEEP_VCD:-}" ]; then
    rm -f "$vcd"
fi
exit "$status"
