#!/bin/bash
# usage: scripts/scan_shift.sh [column_readout] [periphery]
# NETLIST names another netlist of a single level, PARTITION_NETLIST another partition netlist at the top.
set -u
cd "$(dirname "$0")/.."

cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
verilator=${VERILATOR:-verilator}

# chain lengths reported by the layout's scan stitching
lengths_of() {
  sed -nE 's/^scan: chain ([0-9]+) on [a-z_]+, ([0-9]+) registers$/\1 \2/p' "build/$1/4_place.log"
}

shift_level() {
  local level=$1
  local netlist=${NETLIST:-build/$level/7_final.v}
  local partition=${PARTITION_NETLIST:-build/column_readout/7_final.v}
  local out=build/scan_shift/$level
  local inputs width chains chain count column plusargs total registers scan_cells status
  mkdir -p "$out"

  inputs="$netlist"
  if [ "$level" = periphery ]; then
    inputs="$netlist $partition tb/sram_model.v"
  fi
  for file in $inputs "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "build/$level/4_place.log"; do
    if [ ! -f "$file" ]; then
      echo "scan shift $level: FAIL, missing $file"
      return 1
    fi
  done
  if ! command -v "$verilator" >/dev/null; then
    echo "scan shift $level: FAIL, $verilator is not installed"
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
    if [ ! -f build/column_readout/4_place.log ]; then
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

  # every scan register of the netlist must be in some chain
  scan_cells='^\s*sky130_fd_sc_hd__s(df|edf)[a-z]+_[0-9]+\s'
  registers=$(grep -cE "$scan_cells" "$netlist")
  if [ "$level" = periphery ]; then
    registers=$((registers + 4 * $(grep -cE "$scan_cells" "$partition")))
  fi
  echo "scan shift $level: $chains chains, $total registers in chains, $registers scan registers in the netlist"

  # build and shift
  rm -rf "$out/obj"
  "$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= -DLEVEL="$level" -GCHAINS="$chains" \
    --x-initial unique --x-assign unique --top-module scan_shift_tb \
    "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" $inputs tests/scan_shift_tb.sv \
    --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" >"$out/build.log" 2>&1 || {
    echo "scan shift $level: FAIL, the bench does not build, see $out/build.log"
    return 1
  }
  timeout 900 "$out/obj/bench" +verilator+rand+reset+2 $plusargs >"$out/run.log" 2>&1
  grep -E '^chain |^SCAN SHIFT' "$out/run.log"

  status=0
  if ! grep -q '^SCAN SHIFT PASS' "$out/run.log"; then
    echo "scan shift $level: FAIL, see $out/run.log"
    status=1
  fi
  if [ "$registers" -ne "$total" ]; then
    echo "scan shift $level: FAIL, $((registers - total)) scan registers in no chain"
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
