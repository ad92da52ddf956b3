#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/run_bank_clocks.sh [rtl|netlist] [--case open_gate|no_closing]"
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
        case_bank=3
        case_port=write
        case_column=7
        plusargs="+open_write_gate=$case_bank"
        ;;
    no_closing)
        case_bank=5
        case_port=read
        case_column=9
        plusargs="+no_read_closing=$case_bank"
        ;;
    *)
        echo "unknown case '$case_name'; $usage"
        exit 1
        ;;
esac

if [ "$mode" = rtl ]; then
    out=${OUT:-build/bank_clocks}
else
    out=${OUT:-build/bank_clocks_netlist}
fi
run_dir=$out
if [ -n "$case_name" ]; then
    run_dir=$out/$case_name
fi
mkdir -p "$out" "$run_dir"
if [ -z "${PDK_ROOT:-}" ]; then
    echo "bank clocks: FAIL, PDK_ROOT is not set"
    exit 1
fi
report=$run_dir/bank_clocks.txt
rm -f "$report"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
liberty="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
limits=signoff/periphery.limits.toml

# sources
# the partition's netlist stands in for its RTL model
partition=column_readout
design=${DESIGN:-designs/periphery.json}
files=$(DESIGN="$design" MODE="$mode" PARTITION="$partition" python3 -c '
import json
import os
design = json.load(open(os.environ["DESIGN"]))
netlist = os.environ["MODE"] == "netlist"
models = [path for macro in design["macros"] if not (netlist and macro["name"] == os.environ["PARTITION"])
          for path in macro.get("model", [])]
sources = [] if netlist else design["files"]
print(" ".join(dict.fromkeys(sources + models + design["bench"]["files"])))') || {
    echo "bank clocks: FAIL, cannot read $design"
    exit 1
}
for file in $files tests/bank_clocks_tb.sv tests/bank_clocks_power.py "$liberty" "$limits"; do
    if [ ! -f "$file" ]; then
        echo "bank clocks: FAIL, missing file $file"
        exit 1
    fi
done
for tool in verilator python3 flock sha256sum; do
    if ! command -v "$tool" >/dev/null; then
        echo "bank clocks: FAIL, $tool is not installed"
        exit 1
    fi
done

# build
if [ "$mode" = rtl ]; then
    build=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
        -DFUNCTIONAL -DUNIT_DELAY= --top-module bank_clocks_tb -Itb -Irtl "$cells/primitives.v"
        -v "$cells/sky130_fd_sc_hd.v" $files tests/bank_clocks_tb.sv)
    inputs=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files tests/bank_clocks_tb.sv)
else
    top_netlist=${TOP_NETLIST:-build/periphery/7_final.v}
    partition_netlist=${PARTITION_NETLIST:-build/$partition/7_final.v}
    for netlist in "$top_netlist" "$partition_netlist"; do
        if [ ! -s "$netlist" ]; then
            echo "bank clocks: FAIL, missing netlist $netlist"
            exit 1
        fi
    done
    if ! grep -q "^module periphery\b" "$top_netlist"; then
        echo "bank clocks: FAIL, $top_netlist holds no module periphery"
        exit 1
    fi
    if ! grep -q "^module $partition\b" "$partition_netlist"; then
        echo "bank clocks: FAIL, $partition_netlist holds no module $partition"
        exit 1
    fi

    # sequential cells need the bench's own models
    models=tests/cases/sequential_cells.v
    for cell in $(cat "$top_netlist" "$partition_netlist" |
        grep -oE '^\s*sky130_fd_sc_hd__(s?e?df[a-z]+|s?dlclkp|dl[rx][a-z]+)_[0-9]+\b' | sort -u); do
        if ! grep -q "^module $cell " "$models"; then
            echo "bank clocks: FAIL, no model of the sequential cell $cell in $models"
            exit 1
        fi
    done

    # probe points on the macros' pins, and the gates in front of them
    # After clock tree synthesis a gate can reach its macro through clock buffers, so the clock pin's net is
    # followed back through buffers to the cell that drives it, which must be the port's own gate.
    NETLIST="$top_netlist" PROBES="$out/bank_clocks_probes.svh" FORCES="$out/bank_clocks_open_gate.svh" python3 -c '
import os
import re
import sys
text = open(os.environ["NETLIST"]).read()
instances = {}
drivers = {}
outputs = ("X", "Y", "GCLK")
for cell, name, body in re.findall(r"^\s*(\w+)\s+\\(\S+)\s+\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
    instances[name] = (cell, pins)
    for pin in outputs:
        if pin in pins:
            drivers[pins[pin]] = name
for cell, name, body in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+([A-Za-z_]\w*)\s+\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
    instances[name] = (cell, pins)
    for pin in outputs:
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

probes = []
forces = []
missing = []
ports = [(0, "clk0", "csb0", "u_write_gate"), (1, "clk1", "csb1", "u_read_gate")]
for bank in range(8):
    macro = "g_bank[%d].u_ram.u_sram" % bank
    if macro not in instances:
        missing.append(macro)
        continue
    pins = instances[macro][1]
    for port, clock, select, gate in ports:
        if clock not in pins or select not in pins:
            missing.append("%s pin %s or %s" % (macro, clock, select))
            continue
        expected = "g_bank[%d].u_ram.%s.u_cell" % (bank, gate)
        found, seen = gate_of(pins[clock])
        if found != expected:
            missing.append("%s in front of %s %s, which is reached from %s" % (expected, macro, clock,
                                                                             found or seen))
            continue
        probes.append("  assign sram_clock[%d][%d] = bench.dut.\\%s .%s;" % (bank, port, macro, clock))
        probes.append("  assign sram_select_n[%d][%d] = bench.dut.\\%s .%s;" % (bank, port, macro, select))
        if port == 0:
            forces.append("        %d: force bench.dut.\\%s .SCE = 1;" % (bank, expected))
if missing:
    print("bank clocks: FAIL, not found in %s: %s" % (os.environ["NETLIST"], "; ".join(missing)))
    sys.exit(1)
open(os.environ["PROBES"], "w").write("\n".join(probes) + "\n")
lines = ["  initial begin", "    int open_bank;", "    if ($value$plusargs(\"open_write_gate=%d\", open_bank)) begin",
         "      case (open_bank)"] + forces + ["        default: ;", "      endcase", "    end", "  end"]
open(os.environ["FORCES"], "w").write("\n".join(lines) + "\n")' || exit 1

    build=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
        -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST --top-module bank_clocks_tb -Itb -I"$out" "$cells/primitives.v" "$models"
        -v "$cells/sky130_fd_sc_hd.v" $files "$partition_netlist" "$top_netlist" tests/bank_clocks_tb.sv)
    inputs=("$cells/primitives.v" "$models" "$cells/sky130_fd_sc_hd.v" $files "$partition_netlist" "$top_netlist"
        tests/bank_clocks_tb.sv "$out/bank_clocks_probes.svh" "$out/bank_clocks_open_gate.svh")
fi

# A case run takes the bench that the plain run built, so the bench is built again only when its command or
# one of its inputs has changed, and under a lock, since make can start both at once.
stamp=$( (
    printf '%s\n' "${build[@]}"
    sha256sum "${inputs[@]}"
) | sha256sum | cut -d' ' -f1)
(
    flock 9
    if [ -x "$out/obj/bench" ] && [ "$(cat "$out/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
        exit 0
    fi
    rm -f "$out/obj/stamp"
    timeout 1800 "${build[@]}" --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        >"$out/build.log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
        echo "bank clocks: FAIL, the bench did not build within 1800 s, see $out/build.log"
        exit 1
    elif [ "$status" -ne 0 ]; then
        echo "bank clocks: FAIL, the bench does not build, see $out/build.log"
        exit 1
    fi
    echo "$stamp" >"$out/obj/stamp"
) 9>"$out/build.lock" || exit 1

# workload run
run_limit=600
timeout "$run_limit" "$out/obj/bench" +test=workload +period_ns=12.475 $plusargs ${PLUSARGS:-} >"$run_dir/run.log" 2>&1
status=$?
sed -n '/^bank clocks over/,/^bank clocks: /p' "$run_dir/run.log" >"$run_dir/table.txt"
grep -v '^bank clocks: ' "$run_dir/table.txt" | tee "$report"
grep '^ERROR\|^BENCH FAIL' "$run_dir/run.log"
if [ "$status" -eq 124 ]; then
    echo "bank clocks: FAIL, the workload run did not end within $run_limit s, see $run_dir/run.log"
    exit 1
fi
rows=$(grep -cE '^ +[0-7] +(write|read)( +[0-9]+){7}$' "$run_dir/table.txt")
verdict=$(grep -E '^bank clocks: (PASS|FAIL)' "$run_dir/table.txt")
if [ "$rows" -ne 16 ] || [ -z "$verdict" ]; then
    echo "bank clocks: FAIL, the results are incomplete, see $run_dir/run.log"
    exit 1
fi
if ! grep -q '^BENCH PASS' "$run_dir/run.log"; then
    echo "bank clocks: FAIL, the workload run did not pass, see $run_dir/run.log"
    exit 1
fi

# clock power of the ports
python3 tests/bank_clocks_power.py "$liberty" "$run_dir/table.txt" "$limits" >"$run_dir/power.txt"
power_status=$?
tee -a "$report" <"$run_dir/power.txt"
if [ "$power_status" -ne 0 ]; then
    exit 1
fi
echo "$verdict" | tee -a "$report"

# verdict
if [ -z "$case_name" ]; then
    grep -q '^bank clocks: PASS' "$report" && [ "$status" -eq 0 ]
    exit
fi

# the spoiled case must fail on its own port alone, in its own column (extra or unclosed)
failing=$(awk 'NF == 9 && ($2 == "write" || $2 == "read") { if ($7 > 0 || $8 > 0 || $9 > 0) print $1 " " $2 }' "$report" | paste -sd, -)
if grep -q '^bank clocks: PASS' "$report"; then
    echo "bank clocks case $case_name: the bench passed a spoiled gate"
    exit 1
fi
if [ "$failing" != "$case_bank $case_port" ]; then
    echo "bank clocks case $case_name: expected a failure on bank $case_bank $case_port alone, found '$failing'"
    exit 1
fi
if ! awk -v bank="$case_bank" -v port="$case_port" -v column="$case_column" \
    'NF == 9 && $1 == bank && $2 == port && $column > 0 { found = 1 } END { exit !found }' "$report"; then
    echo "bank clocks case $case_name: bank $case_bank $case_port failed, but not in column $case_column"
    exit 1
fi
echo "bank clocks case $case_name: FAIL on bank $case_bank $case_port alone, as it must"
