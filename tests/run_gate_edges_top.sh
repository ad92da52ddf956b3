#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/run_gate_edges_top.sh [rtl|netlist] [--case NAME]"
mode=rtl
case_name=
while [ $# -gt 0 ]; do
    case "$1" in
        rtl | netlist)
            mode=$1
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

# a case names the gate that it holds open and the group that must then fail alone
plusargs=
case_group=
if [ -n "$case_name" ]; then
    case_file=tests/cases/gate_edges/$case_name.txt
    if [ ! -f "$case_file" ]; then
        echo "top gate edges: FAIL, no case $case_file; $usage"
        exit 1
    fi
    read -r case_gate case_group <"$case_file"
    if [ -z "$case_gate" ] || [ -z "$case_group" ]; then
        echo "top gate edges: FAIL, $case_file names no gate and group"
        exit 1
    fi
    plusargs="+open_gate=$case_gate"
fi

out=${OUT:-build/gate_edges_top}
build_dir=$out/$mode
run_dir=$build_dir
if [ -n "$case_name" ]; then
    run_dir=$build_dir/$case_name
fi
mkdir -p "$build_dir" "$run_dir"
report=$run_dir/table.txt
rm -f "$report" "$run_dir/run.log"
if [ -z "${PDK_ROOT:-}" ]; then
    echo "top gate edges: FAIL, PDK_ROOT is not set"
    exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# sources: the RTL, or the routed top with the routed partition, and the SRAM model in both
partition=column_readout
design=designs/periphery.json
files=$(DESIGN="$design" MODE="$mode" PARTITION="$partition" python3 -c '
import json
import os
design = json.load(open(os.environ["DESIGN"]))
netlist = os.environ["MODE"] == "netlist"
models = [path for macro in design["macros"] if not (netlist and macro["name"] == os.environ["PARTITION"])
          for path in macro.get("model", [])]
sources = [] if netlist else design["files"]
print(" ".join(dict.fromkeys(sources + models + design["bench"]["files"])))') || {
    echo "top gate edges: FAIL, cannot read $design"
    exit 1
}
for file in $files tests/gate_edges_top_tb.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    if [ ! -f "$file" ]; then
        echo "top gate edges: FAIL, missing file $file"
        exit 1
    fi
done
for tool in verilator python3 flock sha256sum timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "top gate edges: FAIL, $tool is not installed"
        exit 1
    fi
done

netlists=()
models=
rtl_report=
if [ "$mode" = netlist ]; then
    # the RTL run gives the counts that the netlist must match
    echo "rtl:"
    OUT="$out" "$0" rtl ${case_name:+--case "$case_name"}
    rtl_report=$out/rtl/${case_name:+$case_name/}table.txt
    if [ ! -s "$rtl_report" ]; then
        echo "top gate edges: FAIL, the RTL run left no counts in $rtl_report"
        exit 1
    fi
    echo "netlist:"

    top_netlist=${NETLIST:-build/periphery/7_final.v}
    partition_netlist=${PARTITION_NETLIST:-build/$partition/7_final.v}
    for netlist in "$top_netlist" "$partition_netlist"; do
        if [ ! -s "$netlist" ]; then
            echo "top gate edges: FAIL, missing netlist $netlist"
            exit 1
        fi
    done
    if ! grep -q "^module periphery\b" "$top_netlist"; then
        echo "top gate edges: FAIL, $top_netlist holds no module periphery"
        exit 1
    fi
    if ! grep -q "^module $partition\b" "$partition_netlist"; then
        echo "top gate edges: FAIL, $partition_netlist holds no module $partition"
        exit 1
    fi
    netlists=("$partition_netlist" "$top_netlist")

    # sequential cells need the bench's own models
    models=tests/cases/sequential_cells.v
    for cell in $(cat "$top_netlist" "$partition_netlist" |
        grep -oE '^\s*sky130_fd_sc_hd__(s?e?df[a-z]+|s?dlclkp|dl[rx][a-z]+)_[0-9]+\b' | sort -u); do
        if ! grep -q "^module $cell " "$models"; then
            echo "top gate edges: FAIL, no model of the sequential cell $cell in $models"
            exit 1
        fi
    done
fi

# Probe points of each group, from the RTL's names or from the netlist's cells. In a netlist every
# register of a group must be clocked from its own gate, followed back through the clock tree's buffers.
MODE="$mode" NETLIST="${top_netlist:-}" PROBES="$build_dir/gate_edges_top_probes.svh" python3 -c '
import os
import re
import sys

def fail(message):
    print("top gate edges: FAIL, %s" % message)
    sys.exit(1)

# groups: name, unit, gate, registers (an array of registers is listed by element in the RTL)
entry = ["first", "last", "open_time", "length", "count", "overflow"]
groups = [("limit[%d]" % s, "u_frame_control.g_slot[%d].u_slot." % s, "u_limit_gate", ["limit"]) for s in range(4)]
groups += [("config_data", "u_top_config.u_config_crossing.", "u_data_gate", ["data"]),
           ("overflow_count", "u_frame_control.", "u_overflow_gate", ["stat_overflow"]),
           ("drop_count", "u_event_builder.", "u_drop_gate", ["stat_trigger_drop"]),
           ("queued_counts", "u_event_builder.", "u_named_gate", ["named"]),
           ("event_count", "u_event_builder.u_formatter.", "u_events_gate", ["stat_events"])]
groups += [("entry[%d]" % s, "u_frame_control.g_slot[%d].u_slot." % s, "u_entry_gate", entry) for s in range(4)]
groups += [("header", "u_event_builder.u_formatter.", "u_active_gate", ["active_first", "active_count", "active_flags"])]
elements = {"named": ["named[%d]" % s for s in range(4)]}
netlist = os.environ["MODE"] == "netlist"

probes = []
if not netlist:
    for number, (label, prefix, gate, names) in enumerate(groups):
        values = ", ".join("bench.dut.%s%s" % (prefix, element) for name in names for element in elements.get(name, [name]))
        probes.append("  assign gate_clock[%d] = bench.dut.%s%s.u_cell.GCLK;" % (number, prefix, gate))
        probes.append("  assign state[%d] = WIDTH'\''({%s});" % (number, values))
        probes.append("  initial registers[%d] = $bits({%s});" % (number, values))
    reference = lambda name: "bench.dut.%s" % name
else:
    text = open(os.environ["NETLIST"]).read()
    instances = {}
    drivers = {}
    for cell, name, body in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[A-Za-z_]\w*)\s+\((.*?)\);", text, re.M | re.S):
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
        instances[name] = (cell, pins)
        for pin in ("X", "Y", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    def gate_of(net):
        for step in range(64):
            name = drivers.get(net)
            if name is None:
                return None, "net %s, driven by no cell" % net
            cell, pins = instances[name]
            if re.fullmatch(r"sky130_fd_sc_hd__sdlclkp_\d+", cell):
                return name, ""
            if not re.fullmatch(r"sky130_fd_sc_hd__(clk)?(buf|dlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+", cell) or "A" not in pins:
                return None, "%s (%s)" % (name, cell)
            net = pins["A"]
        return None, "a chain of more than 64 buffers"

    def registers_of(prefix, names):
        pattern = re.compile(re.escape(prefix) + r"(%s)(?:\[(\d+)\])?(?:\[(\d+)\])?(?:\$_\w+)?" % "|".join(names))
        found = []
        for name, (cell, pins) in instances.items():
            match = pattern.fullmatch(name)
            if match and re.fullmatch(r"sky130_fd_sc_hd__s?e?df\w+_\d+", cell):
                found.append((names.index(match.group(1)), int(match.group(2) or 0), int(match.group(3) or 0), name))
        return [name for index, first, second, name in sorted(found)]

    reference = lambda name: "bench.dut.\\%s " % name
    problems = []
    for number, (label, prefix, gate, names) in enumerate(groups):
        gate_cell = prefix + gate + ".u_cell"
        if gate_cell not in instances:
            problems.append("no gate %s" % gate_cell)
            continue
        flops = registers_of(prefix, names)
        if not flops:
            problems.append("%s has no registers" % label)
            continue
        for flop in flops:
            pins = instances[flop][1]
            if "CLK" not in pins or "Q" not in pins:
                problems.append("%s has no CLK or Q pin" % flop)
                continue
            found, seen = gate_of(pins["CLK"])
            if found != gate_cell:
                problems.append("%s is clocked from %s, not %s" % (flop, found or seen, prefix + gate))
        probes.append("  assign gate_clock[%d] = %s.GCLK;" % (number, reference(gate_cell)))
        for bit, flop in enumerate(flops):
            probes.append("  assign state[%d][%d] = %s.Q;" % (number, bit, reference(flop)))
        if len(flops) < 60:
            probes.append("  assign state[%d][WIDTH-1:%d] = '\''0;" % (number, len(flops)))
        probes.append("  initial registers[%d] = %d;" % (number, len(flops)))
    if problems:
        fail("in %s: %s" % (os.environ["NETLIST"], "; ".join(problems[:8]) +
             ("; and %d more" % (len(problems) - 8) if len(problems) > 8 else "")))

# names, and the case of a gate held open: +open_gate=NAME forces its test pin high
probes.append("  initial begin")
for number, (label, prefix, gate, names) in enumerate(groups):
    probes.append("    group_name[%d] = \"%s\";" % (number, label))
    probes.append("    group_gate[%d] = \"%s%s\";" % (number, prefix, gate))
probes.append("  end")
probes.append("  initial begin")
probes.append("    string open_gate;")
probes.append("    if ($value$plusargs(\"open_gate=%s\", open_gate)) begin")
for number, (label, prefix, gate, names) in enumerate(groups):
    probes.append("      if (open_gate == \"%s%s\") force %s.SCE = 1'\''b1;" % (prefix, gate, reference(prefix + gate + ".u_cell")))
probes.append("    end")
probes.append("  end")
open(os.environ["PROBES"], "w").write("\n".join(probes) + "\n")' || exit 1

# build
build=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT
    -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY= --top-module gate_edges_top_tb -Itb -I"$build_dir" "$cells/primitives.v"
    $models -v "$cells/sky130_fd_sc_hd.v" $files "${netlists[@]}" tests/gate_edges_top_tb.sv)
inputs=("$cells/primitives.v" $models "$cells/sky130_fd_sc_hd.v" $files "${netlists[@]}" tests/gate_edges_top_tb.sv
    "$build_dir/gate_edges_top_probes.svh")

# A case run takes the bench that the plain run built, so the bench is built again only when its command or
# one of its inputs has changed, and under a lock, since make can start both at once.
stamp=$( (
    printf '%s\n' "${build[@]}"
    sha256sum "${inputs[@]}"
) | sha256sum | cut -d' ' -f1)
(
    flock 9
    if [ -x "$build_dir/obj/bench" ] && [ "$(cat "$build_dir/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
        exit 0
    fi
    rm -f "$build_dir/obj/stamp"
    timeout 3600 "${build[@]}" --Mdir "$build_dir/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
        >"$build_dir/build.log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
        echo "top gate edges: FAIL, the bench did not build within 3600 s, see $build_dir/build.log"
        exit 1
    elif [ "$status" -ne 0 ]; then
        echo "top gate edges: FAIL, the bench does not build, see $build_dir/build.log"
        exit 1
    fi
    echo "$stamp" >"$build_dir/obj/stamp"
) 9>"$build_dir/build.lock" || exit 1

# workload run, with the seed that sign-off gives it
run_limit=1800
timeout "$run_limit" "$build_dir/obj/bench" +test=workload +verilator+seed+1 $plusargs ${PLUSARGS:-} \
    >"$run_dir/run.log" 2>&1
status=$?
sed -n '/^gate edges over/,/^gate edges: /p' "$run_dir/run.log" >"$report"
grep -v '^gate ' "$report" | grep -v '^the bound'
grep '^ERROR\|^BENCH FAIL\|%Error' "$run_dir/run.log"
if [ "$status" -eq 124 ]; then
    echo "top gate edges: FAIL, the workload run did not end within $run_limit s, see $run_dir/run.log"
    exit 1
fi
rows=$(grep -cE '^[a-z_]+(\[[0-9]\])?( +[0-9]+){7}$' "$report")
gates=$(grep -cE '^gate \S+ [0-9]+ [0-9]+$' "$report")
verdict=$(grep -E '^gate edges: (PASS|FAIL)' "$report")
if [ "$rows" -ne 14 ] || [ "$gates" -ne 14 ] || [ -z "$verdict" ]; then
    echo "top gate edges: FAIL, the results are incomplete ($rows groups, $gates gates), see $run_dir/run.log"
    exit 1
fi
if ! grep -q '^BENCH PASS' "$run_dir/run.log"; then
    echo "top gate edges: FAIL, the workload run did not pass, see $run_dir/run.log"
    exit 1
fi

# the netlist counts against the RTL counts
same=1
if [ "$mode" = netlist ]; then
    if ! cmp -s <(grep -v '^gate edges: ' "$rtl_report") <(grep -v '^gate edges: ' "$report"); then
        same=0
        echo "counts that differ (< RTL, > netlist):"
        diff <(grep -v '^gate edges: ' "$rtl_report") <(grep -v '^gate edges: ' "$report") | grep '^[<>]' | head -40
    fi
fi

# verdict
if [ -z "$case_name" ]; then
    if [ "$mode" = netlist ] && [ "$same" -eq 0 ]; then
        echo "top gate edges: FAIL, the netlist counts differ from the RTL counts in $rtl_report"
        exit 1
    fi
    if [ "$mode" = netlist ]; then
        echo "top $verdict; the netlist counts equal the RTL counts"
    else
        echo "top $verdict"
    fi
    grep -q '^gate edges: PASS' "$report" && [ "$status" -eq 0 ]
    exit
fi

# the spoiled case must fail on its own group alone, on its idle edges
failing=$(awk 'NF == 8 && $2 ~ /^[0-9]+$/ {
    bounded = ($1 == "config_data") ? $4 : $6
    if (bounded > $7 || $8 > 0) print $1 }' "$report" | paste -sd, -)
if grep -q '^gate edges: PASS' "$report"; then
    echo "top gate edges case $case_name: the bench passed a gate held open"
    exit 1
fi
if [ "$failing" != "$case_group" ]; then
    echo "top gate edges case $case_name: expected a failure on $case_group alone, found '$failing'"
    exit 1
fi
if ! awk -v group="$case_group" '$1 == group && $6 > $7 { found = 1 } END { exit !found }' "$report"; then
    echo "top gate edges case $case_name: $case_group failed, but not on its idle edges"
    exit 1
fi
if [ "$mode" = netlist ] && [ "$same" -eq 0 ]; then
    echo "top gate edges case $case_name: FAIL, the netlist counts differ from the RTL counts in $rtl_report"
    exit 1
fi
echo "top gate edges case $case_name: FAIL on $case_group alone, on its idle edges, as it must"
