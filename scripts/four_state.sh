#!/bin/bash
# usage: scripts/four_state.sh [column_readout] [periphery]
# BENCH names another bench for a single level.
set -u
cd "$(dirname "$0")/.."

# one run, from its sources to its verdict
run() {
  local level=$1 kind=$2 top=$3
  shift 3
  local log=build/four_state/$level/$kind.log file result
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "four state $level $kind: FAIL, missing $file"
      return 1
    fi
  done
  tools/sim.sh "$top" "$log" "$@"
  result=$?
  grep -E '^[a-z_0-9.]+: (known|unknown) |FOUR STATE' "$log" | sed "s/^/$kind: /"
  if [ $result -ne 0 ] || ! grep -q '^FOUR STATE PASS' "$log" || grep -q 'FOUR STATE FAIL' "$log"; then
    echo "four state $level $kind: FAIL (exit $result), see $log"
    return 1
  fi
  echo "four state $level $kind: PASS"
}

levels=${*:-"column_readout periphery"}
status=0
for level in $levels; do
  case "$level" in
    column_readout)
      bench=tests/four_state_partition_tb.sv
      top=four_state_partition_tb
      netlists="build/column_readout/1_synth.v"
      ;;
    periphery)
      bench=tests/four_state_top_tb.sv
      top=four_state_top_tb
      netlists="build/periphery/1_synth.v build/column_readout/1_synth.v tb/sram_model.v"
      ;;
    *)
      echo "four state: FAIL, unknown level $level"
      status=1
      continue
      ;;
  esac
  bench=${BENCH:-$bench}

  # the level's sources and macro models, as its design description lists them
  files=$(python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
models = [path for macro in design["macros"] for path in macro.get("model", [])]
print(" ".join(dict.fromkeys(design["files"] + models)))' "designs/$level.json") || {
    echo "four state $level: FAIL, cannot read designs/$level.json"
    status=1
    continue
  }
  run "$level" rtl "$top" $files "$bench" || status=1

  # The RTL takes the else branch of an if on an unknown condition, and so
  # hides unknown inputs and state. The cells of the synthesized netlist do not.
  run "$level" netlist "$top" $netlists "$bench" || status=1
done
exit $status
