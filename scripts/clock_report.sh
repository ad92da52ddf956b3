#!/bin/bash
# usage: scripts/clock_report.sh
# runs scripts/clock_report.tcl on the top with its partitions and on the partition alone, at both corners;
# BUILD names another build folder, and a partition or kit it lacks is taken from build/
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
timer=${TIMER:-sta}
if ! command -v "$timer" >/dev/null; then
  echo "clock report: FAIL, $timer is not installed"
  exit 1
fi

partition=$build/column_readout
[ -f "$partition/7_final.v" ] || partition=build/column_readout
kit=$build/kit
[ -d "$kit" ] || kit=build/kit

runs=""
for level in periphery column_readout; do
  out=$build/$level/clock_report
  mkdir -p "$out" || { echo "clock report: FAIL, cannot make $out"; exit 1; }
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    rm -f "$out/$corner.tsv"
    CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_OUT=$out \
      CLOCK_PARTITION_NETLIST=$partition/7_final.v CLOCK_PARTITION_SPEF=$partition/7_final_$corner.spef \
      CLOCK_TOP_NETLIST=$build/periphery/7_final.v CLOCK_TOP_SPEF=$build/periphery/7_final_$corner.spef \
      CLOCK_SRAM_LIB=$kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
      timeout 1800 "$timer" -no_splash -exit scripts/clock_report.tcl >"$out/$corner.log" 2>&1 &
    runs="$runs $!:$level:$corner"
  done
done

status=0
for run in $runs; do
  IFS=: read -r pid level corner <<<"$run"
  log=$build/$level/clock_report/$corner.log
  wait "$pid"
  result=$?
  if [ $result -eq 0 ] && grep -q '^clock report .*: written ' "$log"; then
    echo "$level $corner"
    sed -n '/^clock  *item /,/^clock report /p' "$log"
  elif grep -q '^clock report: FAIL' "$log"; then
    grep '^clock report: FAIL' "$log"
    status=1
  else
    echo "clock report: FAIL, $level $corner ended with exit $result and no result, see $log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "clock report: done" || echo "clock report: FAIL"
exit $status
