#!/bin/bash
# usage: scripts/scan_shift.sh [column_readout] [periphery]
# NETLIST names another netlist of a single level, PARTITION_NETLIST another partition netlist at the top,
# MODELS another file of sequential cell models, UNSCANNED another list of the registers that stand on
# no chain ("LEVEL NAME reason" a line); BUILD_LIMIT and RUN_LIMIT are in seconds.
set -u
cd "$(dirname "$0")/.."

if [ -z "${PDK_ROOT:-}" ]; then
  echo "scan shift: FAIL, PDK_ROOT is not set"
  exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
models=${MODELS:-tests/cases/sequential_cells.v}
verilator=${VERILATOR:-verilator}
build_limit=${BUILD_LIMIT:-1800}
run_limit=${RUN_LIMIT:-900}
unscanned=${UNSCANNED:-tests/cases/scan/unscanned_registers.txt}

# chain lengths reported by the layout's scan stitching
lengths_of() {
  sed -nE 's/^scan: chain ([0-9]+) on [a-z_]+, ([0-9]+) registers$/\1 \2/p' "build/$1/4_place.log"
}

# every flip-flop, latch and clock gate takes the model of the read path bench, and only the rest come from the kit
census() {
  local list=$1
  shift
  KIT="$cells/sky130_fd_sc_hd.v" MODELS="$models" LIST="$list" python3 - "$@" <<'EOF'
import os
import re
import sys

kinds = {}
uses = {}
kit = open(os.environ["KIT"]).read()
for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", kit, re.M | re.S):
    uses.setdefault(name, set()).update(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)", body, re.M))
    if "udp_dff" in body:
        kinds[name] = "flip-flop"
    elif "udp_dlatch" in body:
        kinds.setdefault(name, "latch")
changed = True
while changed:
    changed = False
    for name, used in uses.items():
        for cell in used:
            if cell in kinds and kinds.get(name) != "flip-flop" and kinds.get(name) != kinds[cell]:
                kinds[name] = kinds[cell]
                changed = True
if len(kinds) < 10:
    print("only %d sequential cells found in %s" % (len(kinds), os.environ["KIT"]))
    sys.exit(1)

counts = {}
for argument in sys.argv[1:]:
    netlist, copies = argument.rsplit(":", 1)
    masters = re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(?:\\\S+|\w+)\s*\(", open(netlist).read(), re.M)
    if not masters:
        print("no cells found in %s" % netlist)
        sys.exit(1)
    for cell in masters:
        counts[cell] = counts.get(cell, 0) + int(copies)

modeled = set(re.findall(r"^module\s+(\w+)", open(os.environ["MODELS"]).read(), re.M))
missing = []
rows = []
for cell in sorted(counts):
    if cell not in kinds:
        continue
    rows.append("%s %s %d" % (cell, kinds[cell], counts[cell]))
    print("  %-28s %-10s %6d  %s" % (cell, kinds[cell], counts[cell], "model" if cell in modeled else "NO MODEL"))
    if cell not in modeled:
        missing.append(cell)
if not rows:
    print("no sequential cells in the netlists")
    sys.exit(1)
if missing:
    print("no model of %s in %s" % (", ".join(missing), os.environ["MODELS"]))
    sys.exit(1)
open(os.environ["LIST"], "w").write("\n".join(rows) + "\n")
EOF
}

# spare flip-flops of a netlist (the layout names them spare_GROUP_KIND), times its copies:
# "unused used NAME...". An unused spare holds its reset pin on its group's tie
# cell (spare_GROUP_tie, output LO) and stands on no chain; a used one is a
# register of the design outside every chain, which the list of unscanned
# registers must name.
spare_flops() {
  python3 - "$1" "$2" "$3" <<'EOF'
import re
import sys

sequential, netlist, copies = sys.argv[1], sys.argv[2], int(sys.argv[3])
flops = {line.split()[0] for line in open(sequential) if line.split()[1:2] == ["flip-flop"]}
text = open(netlist).read()
instances = re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
ties = set()
for cell, name, pins in instances:
    if cell == "sky130_fd_sc_hd__conb_1" and re.fullmatch(r"spare_\w+_tie", name):
        ties.update(re.findall(r"\.LO\((\S+?)\)", pins))
unused, used = 0, []
for cell, name, pins in instances:
    if cell in flops and name.startswith("spare_"):
        reset = re.findall(r"\.RESET_B\((\S+?)\)", pins)
        if reset and reset[0] in ties:
            unused += 1
        else:
            used.append(name)
print(unused * copies, " ".join(used))
EOF
}

shift_level() {
  local level=$1
  local netlist=${NETLIST:-build/$level/7_final.v}
  local partition=${PARTITION_NETLIST:-build/column_readout/7_final.v}
  local out=build/scan_shift/$level
  local inputs width chains chain count column plusargs total registers copies status
  local cell kind pattern results line shifts wrong checked unknown failed
  local spares used partition_spares partition_used name reason listed_level listed_name
  mkdir -p "$out"

  inputs="$netlist"
  if [ "$level" = periphery ]; then
    inputs="$netlist $partition tb/sram_model.v"
  fi
  for file in $inputs "$models" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "build/$level/4_place.log"; do
    if [ ! -s "$file" ]; then
      echo "scan shift $level: FAIL, missing $file"
      return 1
    fi
  done
  if ! command -v "$verilator" >/dev/null; then
    echo "scan shift $level: FAIL, $verilator is not installed"
    return 1
  fi
  if ! grep -q "^module $level\b" "$netlist"; then
    echo "scan shift $level: FAIL, $netlist holds no module $level"
    return 1
  fi

  # chain count from the netlist's scan ports
  width=$(grep -E "^\s*input\s*\[[0-9]+:0\]\s*scan_in\s*;" "$netlist" | head -1 | sed -E 's/.*\[([0-9]+):0\].*/\1/')
  if [ -z "$width" ]; then
    echo "scan shift $level: FAIL, $netlist has no scan_in bus"
    return 1
  fi
  chains=$((width + 1))

  # chain lengths as the layout stitched them; the top's chains 5j to 5j+4 are the partition's
  declare -A length
  while read -r chain count; do
    length[$chain]=$count
  done < <(lengths_of "$level")
  if [ "$level" = periphery ]; then
    if [ ! -s build/column_readout/4_place.log ]; then
      echo "scan shift $level: FAIL, missing build/column_readout/4_place.log"
      return 1
    fi
    while read -r chain count; do
      for column in 0 1 2 3; do
        length[$((5 * column + chain))]=$count
      done
    done < <(lengths_of column_readout)
  fi
  plusargs=""
  total=0
  for ((chain = 0; chain < chains; chain++)); do
    if [ -z "${length[$chain]:-}" ]; then
      echo "scan shift $level: FAIL, the layout reports no length for chain $chain"
      return 1
    fi
    plusargs="$plusargs +chain$chain=${length[$chain]}"
    total=$((total + length[$chain]))
  done

  # sequential cells of the netlists and their models
  echo "scan shift $level: sequential cells"
  if [ "$level" = periphery ]; then
    if ! grep -q "^module column_readout\b" "$partition"; then
      echo "scan shift $level: FAIL, $partition holds no module column_readout"
      return 1
    fi
    copies=$(grep -cE "^\s*column_readout u_column[0-3] " "$netlist")
    if [ "$copies" -ne 4 ]; then
      echo "scan shift $level: FAIL, $netlist places $copies copies of column_readout, not 4"
      return 1
    fi
    census "$out/sequential.txt" "$netlist:1" "$partition:4" || {
      echo "scan shift $level: FAIL, sequential cells without a model of their own"
      return 1
    }
  else
    census "$out/sequential.txt" "$netlist:1" || {
      echo "scan shift $level: FAIL, sequential cells without a model of their own"
      return 1
    }
  fi

  # full scan: every flip-flop but the spares is in some chain
  registers=$(awk '$2 == "flip-flop" { sum += $3 } END { print sum + 0 }' "$out/sequential.txt")
  read -r spares used < <(spare_flops "$out/sequential.txt" "$netlist" 1)
  if [ -z "$spares" ]; then
    echo "scan shift $level: FAIL, the spare flip-flops of $netlist were not counted"
    return 1
  fi
  if [ "$level" = periphery ]; then
    read -r partition_spares partition_used < <(spare_flops "$out/sequential.txt" "$partition" 4)
    if [ -z "$partition_spares" ]; then
      echo "scan shift $level: FAIL, the spare flip-flops of $partition were not counted"
      return 1
    fi
    spares=$((spares + partition_spares))
    for name in $partition_used; do
      used="$used column_readout/$name"
    done
  fi
  echo "scan shift $level: $chains chains, $total registers in chains, $registers flip-flops in the netlist, $spares of them unused spares"
  registers=$((registers - spares))

  # a used spare stands outside every chain, and the list names it with its reason
  if [ ! -f "$unscanned" ]; then
    echo "scan shift $level: FAIL, no list of unscanned registers at $unscanned"
    return 1
  fi
  for name in $used; do
    reason=$(awk -v level="$level" -v name="$name" '$1 == level && $2 == name { $1 = ""; $2 = ""; sub(/^ +/, ""); print; exit }' "$unscanned")
    if [ -z "$reason" ]; then
      echo "scan shift $level: FAIL, the used spare flip-flop $name is on no chain and $unscanned does not name it"
      return 1
    fi
    echo "scan shift $level: $name, a used spare flip-flop, is on no chain: $reason"
    registers=$((registers - 1))
  done
  while read -r listed_level listed_name _; do
    if [ "$listed_level" = "$level" ] && [[ " $used " != *" $listed_name "* ]]; then
      echo "scan shift $level: FAIL, $unscanned names $listed_name, which is no used spare flip-flop of $netlist"
      return 1
    fi
  done < <(grep -vE '^[[:space:]]*(#|$)' "$unscanned")

  # build and shift
  rm -rf "$out/obj"
  timeout "$build_limit" "$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= -DLEVEL="$level" -GCHAINS="$chains" \
    --x-initial unique --x-assign unique --top-module scan_shift_tb \
    "$cells/primitives.v" "$models" -v "$cells/sky130_fd_sc_hd.v" $inputs tests/scan_shift_tb.sv \
    --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" >"$out/build.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "scan shift $level: FAIL, the bench did not build within $build_limit s, see $out/build.log"
    return 1
  elif [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
    echo "scan shift $level: FAIL, the bench does not build, see $out/build.log"
    return 1
  fi

  # the simulator keeps the first declaration, so the kit's must be the one it set aside
  while read -r cell kind count; do
    if ! awk -v cell="$cell" -v models="$models:" -v quote="'" '
      index($0, "sky130_fd_sc_hd.v:") && index($0, "Duplicate declaration of module: " quote cell quote) { window = 6; next }
      window > 0 { window--; if (index($0, models) && index($0, "Location of original declaration")) found = 1 }
      END { exit !found }' "$out/build.log"; then
      echo "scan shift $level: FAIL, the bench may not have taken $cell from $models, see $out/build.log"
      return 1
    fi
  done <"$out/sequential.txt"

  timeout "$run_limit" "$out/obj/bench" +verilator+rand+reset+2 $plusargs >"$out/run.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "scan shift $level: FAIL, the shift did not end within $run_limit s, see $out/run.log"
    return 1
  elif [ $status -ne 0 ]; then
    echo "scan shift $level: FAIL, the bench ended with status $status, see $out/run.log"
    return 1
  fi

  # one result line for each chain
  failed=0
  for ((chain = 0; chain < chains; chain++)); do
    pattern="^chain $chain: length [0-9]+, walking one after -?[0-9]+ shifts, [0-9]+ of [0-9]+ bits wrong, [0-9]+ unknown$"
    results=$(grep -cE "$pattern" "$out/run.log")
    if [ "$results" -ne 1 ]; then
      echo "chain $chain: FAIL, $results result lines"
      failed=$((failed + 1))
      continue
    fi
    line=$(grep -E "$pattern" "$out/run.log")
    read -r count shifts wrong checked unknown < <(echo "$line" |
      sed -E 's/.*length ([0-9]+), walking one after (-?[0-9]+) shifts, ([0-9]+) of ([0-9]+) bits wrong, ([0-9]+) unknown$/\1 \2 \3 \4 \5/')
    if [ "$count" -eq "${length[$chain]}" ] && [ "$shifts" -eq "$count" ] && [ "$wrong" -eq 0 ] &&
      [ "$unknown" -eq 0 ] && [ "$checked" -gt 0 ]; then
      echo "$line: pass"
    else
      echo "$line: FAIL"
      grep -E "^chain $chain: first wrong bit" "$out/run.log"
      failed=$((failed + 1))
    fi
  done
  grep -E '^SCAN SHIFT' "$out/run.log"

  status=0
  if [ $failed -ne 0 ]; then
    echo "scan shift $level: FAIL, $failed of $chains chains"
    status=1
  fi
  if ! grep -qE "^SCAN SHIFT PASS: $chains chains$" "$out/run.log"; then
    echo "scan shift $level: FAIL, the bench gives no pass, see $out/run.log"
    status=1
  fi
  if [ "$registers" -ne "$total" ]; then
    echo "scan shift $level: FAIL, $registers flip-flops in the netlist but the spares against $total in chains"
    status=1
  fi
  [ $status -eq 0 ] && echo "scan shift $level: PASS"
  return $status
}

levels=${*:-"column_readout periphery"}
status=0
for level in $levels; do
  case "$level" in
    column_readout | periphery) shift_level "$level" || status=1 ;;
    *)
      echo "scan shift: FAIL, unknown level $level"
      status=1
      ;;
  esac
done
exit $status
