#!/bin/bash
# usage: scripts/four_state.sh [column_readout] [periphery]
# BENCH names another bench for a single level.
set -u
cd "$(dirname "$0")/.."

levels=${*:-"column_readout periphery"}
status=0
for level in $levels; do
  case "$level" in
    column_readout) bench=tests/four_state_partition_tb.sv top=four_state_partition_tb ;;
    periphery) bench=tests/four_state_top_tb.sv top=four_state_top_tb ;;
    *)
      echo "four state: FAIL, unknown level $level"
      status=1
      continue
      ;;
  esac
  bench=${BENCH:-$bench}
  out=build/four_state/$level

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
  missing=0
  for file in $files "$bench"; do
    if [ ! -f "$file" ]; then
      echo "four state $level: FAIL, missing $file"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    status=1
    continue
  fi

  tools/sim.sh "$top" "$out/run.log" $files "$bench"
  result=$?
  grep -E '^[a-z_0-9.]+: (known|unknown) |FOUR STATE' "$out/run.log"
  if [ $result -ne 0 ] || ! grep -q '^FOUR STATE PASS' "$out/run.log" || grep -q '^FOUR STATE FAIL' "$out/run.log"; then
    echo "four state $level: FAIL (exit $result), see $out/run.log"
    status=1
  else
    echo "four state $level: PASS"
  fi
done
exit $status
