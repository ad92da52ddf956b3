#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/run_gate_edges.sh [rtl|netlist] [--case open_gate]"
mode=rtl
case_name=
while [ $# -gt 0 ]; do
    case "$1" in
        rtl | netlist)
            mode=$1
            ;;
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
        plusargs=
        ;;
    open_gate)
        case_group="fetch[7]"
        plusargs="+open_control_gate=7"
        ;;
    *)
        echo "unknown case '$case_name'; $usage"
        exit 1
        ;;
esac

out=${OUT:-build/gate_edges}
build_dir=$out/$mode
run_dir=$build_dir
if [ -n "$case_name" ]; then
    run_dir=$build_dir/$case_name
fi
mkdir -p "$build_dir" "$run_dir"
report=$run_dir/table.txt
rm -f "$report" "$run_dir/run.log"
if [ -z "${PDK_ROOT:-}" ]; then
    echo "gate edges: FAIL, PDK_ROOT is not set"
    exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# sources
design=designs/column_readout.json
files=$(DESIGN="$design" MODE="$mode" python3 -c '
import json
import os
design = json.load(open(os.environ["DESIGN"]))
sources = [] if os.environ["MODE"] == "netlist" else design["files"]
print(" ".join(dict.fromkeys(sources + design["bench"]["files"])))') || {
    echo "gate edges: FAIL, cannot read $design"
    exit 1
}
for file in $files tests/gate_edges_tb.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    if [ ! -f "$file" ]; then
        echo "gate edges: FAIL, missing file $file"
        exit 1
    fi
done
for tool in verilator python3 flock sha256sum; do
    if ! command -v "$tool" >/dev/null; then
        echo "gate edges: FAIL, $tool is not installed"
        exit 1
    fi
done

# build
if [ "$mode" = rtl ]; then
    build=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
        -DFUNCTIONAL -DUNIT_DELAY= --top-module gate_edges_tb -Itb -Irtl "$cells/primitives.v"
        -v "$cells/sky130_fd_sc_hd.v" $files tests/gate_edges_tb.sv)
    inputs=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files tests/gate_edges_tb.sv)
else
    # the RTL run gives the gates, the register counts and the edge counts that the netlist must match
    echo "rtl:"
    OUT="$out" "$0" rtl ${case_name:+--case "$case_name"}
    rtl_report=$out/rtl/${case_name:+$case_name/}table.txt
    if [ ! -s "$rtl_report" ]; then
        echo "gate edges: FAIL, the RTL run left no counts in $rtl_report"
        exit 1
    fi
    echo "netlist:"

    netlist=${NETLIST:-build/column_readout/7_final.v}
    if [ ! -s "$netlist" ]; then
        echo "gate edges: FAIL, missing netlist $netlist"
        exit 1
    fi
    if ! grep -q "^module column_readout\b" "$netlist"; then
        echo "gate edges: FAIL, $netlist holds no module column_readout"
        exit 1
    fi

    # sequential cells need the bench's own models
    models=tests/cases/sequential_cells.v
    for cell in $(grep -oE '^\s*sky130_fd_sc_hd__(s?e?df[a-z]+|s?dlclkp|dl[rx][a-z]+)_[0-9]+\b' "$netlist" | sort -u); do
        if ! grep -q "^module $cell " "$models"; then
            echo "gate edges: FAIL, no model of the sequential cell $cell in $models"
            exit 1
        fi
    done

    # probe points on the gates' GCLK pins and the registers' Q pins
    # Every register of a group must be clocked from its own gate, followed back through the clock tree's
    # buffers, and the netlist must hold exactly the RTL's gates and register counts.
    NETLIST="$netlist" RTL_REPORT="$rtl_report" PROBES="$build_dir/gate_edges_probes.svh" \
        FORCES="$build_dir/gate_edges_open_gate.svh" python3 -c '
import os
import re
import sys
text = open(os.environ["NETLIST"]).read()
instances = {}
drivers = {}
outputs = ("X", "Y", "Q", "GCLK")
for cell, name, body in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[A-Za-z_]\w*)\s+\((.*?)\);", text, re.M | re.S):
    name = name[1:] if name.startswith("\\") else name
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
    instances[name] = (cell, pins)
    for pin in outputs:
        if pin in pins:
            drivers[pins[pin]] = name

def fail(message):
    print("gate edges: FAIL, %s" % message)
    sys.exit(1)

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

def reference(name):
    return "bench.dut.\\%s " % name

# the RTL counts
rtl_rows = {}
rtl_gates = []
for line in open(os.environ["RTL_REPORT"]):
    fields = line.split()
    if len(fields) == 8 and all(field.isdigit() for field in fields[1:]):
        rtl_rows[fields[0]] = int(fields[1])
    elif len(fields) == 4 and fields[0] == "gate":
        rtl_gates.append(fields[1])
if not rtl_rows or not rtl_gates:
    fail("the RTL counts in %s are incomplete" % os.environ["RTL_REPORT"])

# gates
found_gates = {name[:-len(".u_cell")] for name, (cell, pins) in instances.items()
               if re.fullmatch(r"sky130_fd_sc_hd__sdlclkp_\d+", cell) and name.endswith(".u_cell")}
lacking = [gate for gate in rtl_gates if gate not in found_gates]
extra = sorted(found_gates - set(rtl_gates))
if lacking or extra:
    fail("%s holds %d gates, the RTL %d: lacking %s; beyond the RTL %s" % (os.environ["NETLIST"], len(found_gates),
         len(rtl_gates), ", ".join(lacking[:6]) + (" and %d more" % (len(lacking) - 6) if len(lacking) > 6 else "") or "none",
         ", ".join(extra[:6]) + (" and %d more" % (len(extra) - 6) if len(extra) > 6 else "") or "none"))

# groups, in the order of the bench
fetch = ["window_sel", "fresh", "select_valid", "capture_valid", "capture_index", "read_pointer", "write_pointer",
         "buffer_count", "entry_follow", "chained"]
groups = [("fetch[%d]" % k, "g_dcol[%d].u_fetch." % k, "u_control_gate", fetch) for k in range(32)]
groups += [("token_chain", "u_token_chain.", "u_token_gate", ["owner", "grant", "grant_valid"]),
           ("config_data", "u_column_config.u_crossing.", "u_data_gate", ["data"]),
           ("held_mask", "u_column_config.", "u_held_gate", ["held"])]

def registers_of(prefix, names):
    pattern = re.compile(re.escape(prefix) + r"(%s)(?:\[(\d+)\])?(?:\$_\w+)?" % "|".join(names))
    found = []
    for name, (cell, pins) in instances.items():
        match = pattern.fullmatch(name)
        if match and re.fullmatch(r"sky130_fd_sc_hd__s?e?df\w+_\d+", cell):
            found.append((names.index(match.group(1)), int(match.group(2) or 0), name))
    return [name for index, bit, name in sorted(found)]

probes = []
problems = []
for number, (label, prefix, gate, names) in enumerate(groups):
    gate_name = prefix + gate
    if gate_name != rtl_gates[number]:
        fail("the RTL counts name %s as gate %d, the netlist bench %s" % (rtl_gates[number], number, gate_name))
    flops = registers_of(prefix, names)
    expected = rtl_rows.get(label)
    if expected is None:
        fail("the RTL counts have no row %s" % label)
    if len(flops) != expected:
        problems.append("%s has %d registers, the RTL %d" % (label, len(flops), expected))
        continue
    for flop in flops:
        pins = instances[flop][1]
        if "CLK" not in pins or "Q" not in pins:
            problems.append("%s has no CLK or Q pin" % flop)
            continue
        found, seen = gate_of(pins["CLK"])
        if found != gate_name + ".u_cell":
            problems.append("%s is clocked from %s, not %s" % (flop, found or seen, gate_name))
    probes.append("  assign gate_clock[%d] = %s.GCLK;" % (number, reference(gate_name + ".u_cell")))
    for bit, flop in enumerate(flops):
        probes.append("  assign state[%d][%d] = %s.Q;" % (number, bit, reference(flop)))
    if len(flops) < 65:
        probes.append("  assign state[%d][WIDTH-1:%d] = '\''0;" % (number, len(flops)))
    probes.append("  initial registers[%d] = %d;" % (number, len(flops)))
if problems:
    fail("in %s: %s" % (os.environ["NETLIST"], "; ".join(problems[:8]) +
         ("; and %d more" % (len(problems) - 8) if len(problems) > 8 else "")))
for number, gate in enumerate(rtl_gates[len(groups):]):
    probes.append("  assign older_clock[%d] = %s.GCLK;" % (number, reference(gate + ".u_cell")))

# frame loads, from their register
loads = registers_of("u_cluster_port.", ["frame_load"])
if len(loads) != 1:
    fail("%s holds %d registers u_cluster_port.frame_load, not one" % (os.environ["NETLIST"], len(loads)))
probes.append("  assign frame_load = %s.Q;" % reference(loads[0]))
open(os.environ["PROBES"], "w").write("\n".join(probes) + "\n")

forces = ["        %d: force %s.SCE = 1'\''b1;" % (k, reference("g_dcol[%d].u_fetch.u_control_gate.u_cell" % k))
          for k in range(32)]
lines = ["  initial begin", "    int open_column;", "    if ($value$plusargs(\"open_control_gate=%d\", open_column)) begin",
         "      case (open_column)"] + forces + ["        default: ;", "      endcase", "    end", "  end"]
open(os.environ["FORCES"], "w").write("\n".join(lines) + "\n")' || exit 1

    build=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
        -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST --top-module gate_edges_tb -Itb -I"$build_dir" "$cells/primitives.v"
        "$models" -v "$cells/sky130_fd_sc_hd.v" $files "$netlist" tests/gate_edges_tb.sv)
    inputs=("$cells/primitives.v" "$models" "$cells/sky130_fd_sc_hd.v" $files "$netlist" tests/gate_edges_tb.sv
        "$build_dir/gate_edges_probes.svh" "$build_dir/gate_edges_open_gate.svh")
fi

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
    timeout 1800 "${build[@]}" --Mdir "$build_dir/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
        >"$build_dir/build.log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
        echo "gate edges: FAIL, the bench did not build within 1800 s, see $build_dir/build.log"
        exit 1
    elif [ "$status" -ne 0 ]; then
        echo "gate edges: FAIL, the bench does not build, see $build_dir/build.log"
        exit 1
    fi
    echo "$stamp" >"$build_dir/obj/stamp"
) 9>"$build_dir/build.lock" || exit 1

# workload run, with the seed that sign-off gives it
run_limit=600
timeout "$run_limit" "$build_dir/obj/bench" +test=workload +verilator+seed+1 $plusargs ${PLUSARGS:-} \
    >"$run_dir/run.log" 2>&1
status=$?
sed -n '/^gate edges over/,/^gate edges: /p' "$run_dir/run.log" >"$report"
grep -v '^gate ' "$report" | grep -v '^the bound'
grep '^ERROR\|^BENCH FAIL\|%Error' "$run_dir/run.log"
if [ "$status" -eq 124 ]; then
    echo "gate edges: FAIL, the workload run did not end within $run_limit s, see $run_dir/run.log"
    exit 1
fi
rows=$(grep -cE '^(fetch\[[0-9]+\]|token_chain|config_data|held_mask)( +[0-9]+){7}$' "$report")
gates=$(grep -cE '^gate \S+ [0-9]+ [0-9]+$' "$report")
verdict=$(grep -E '^gate edges: (PASS|FAIL)' "$report")
if [ "$rows" -ne 35 ] || [ "$gates" -ne 207 ] || [ -z "$verdict" ]; then
    echo "gate edges: FAIL, the results are incomplete ($rows groups, $gates gates), see $run_dir/run.log"
    exit 1
fi
if ! grep -q '^BENCH PASS' "$run_dir/run.log"; then
    echo "gate edges: FAIL, the workload run did not pass, see $run_dir/run.log"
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
        echo "gate edges: FAIL, the netlist counts differ from the RTL counts in $rtl_report"
        exit 1
    fi
    if [ "$mode" = netlist ]; then
        echo "$verdict; the netlist counts equal the RTL counts"
    else
        echo "$verdict"
    fi
    grep -q '^gate edges: PASS' "$report" && [ "$status" -eq 0 ]
    exit
fi

# the spoiled case must fail on its own group alone, on its idle edges
failing=$(awk 'NF == 8 && $2 ~ /^[0-9]+$/ {
    bounded = ($1 == "config_data" || $1 == "held_mask") ? $4 : $6
    if (bounded > $7 || $8 > 0) print $1 }' "$report" | paste -sd, -)
if grep -q '^gate edges: PASS' "$report"; then
    echo "gate edges case $case_name: the bench passed a gate held open"
    exit 1
fi
if [ "$failing" != "$case_group" ]; then
    echo "gate edges case $case_name: expected a failure on $case_group alone, found '$failing'"
    exit 1
fi
if ! awk -v group="$case_group" '$1 == group && $6 > $7 { found = 1 } END { exit !found }' "$report"; then
    echo "gate edges case $case_name: $case_group failed, but not on its idle edges"
    exit 1
fi
if [ "$mode" = netlist ] && [ "$same" -eq 0 ]; then
    echo "gate edges case $case_name: FAIL, the netlist counts differ from the RTL counts in $rtl_report"
    exit 1
fi
echo "gate edges case $case_name: FAIL on $case_group alone, on its idle edges, as it must"
