#!/bin/bash
# usage: scripts/flat_timing.sh [periphery|column_readout]
# runs scripts/flat_timing.tcl once for each mode and corner, four at a time; TIMER names another timer
set -u
cd "$(dirname "$0")/.."

level=${1:-periphery}
timer=${TIMER:-sta}
out=${FLAT_OUT:-build/$level/flat}
if ! command -v "$timer" >/dev/null; then
  echo "flat timing $level: FAIL, $timer is not installed"
  exit 1
fi
mkdir -p "$out"

runs=""
for mode in func shift; do
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
      timeout 1800 "$timer" -no_splash -exit scripts/flat_timing.tcl >"$out/${mode}_$corner.log" 2>&1 &
    runs="$runs $!:${mode}_$corner"
  done
done

status=0
for run in $runs; do
  pid=${run%%:*}
  case=${run#*:}
  wait "$pid"
  result=$?
  if ! grep -E '^flat timing[ :]' "$out/$case.log"; then
    echo "flat timing $level $case: FAIL, no result (exit $result), see $out/$case.log"
    status=1
  elif [ $result -ne 0 ] || ! grep -q '^flat timing .*: PASS$' "$out/$case.log"; then
    status=1
  fi
done
[ $status -eq 0 ] && echo "flat timing $level: PASS" || echo "flat timing $level: FAIL"
exit $status
