#!/bin/bash
# usage: scripts/port_budgets.sh
# runs scripts/port_budgets.tcl on the top with its partitions, at ss_100C_1v60 (max and min) and ff_n40C_1v95 (min);
# BUILD names another build folder, and a partition or kit it lacks is taken from build/; PORT_TOP_SDC and
# PORT_PARTITION_SDC name other constraints, whose matrix budgets are read from their text.
# The timer keeps no arrival at a hierarchical pin, so each partition pin is read at the top's cell pin and at the
# partition's cell pins next to it, and the share takes the worse of the two: the wire across the edge counts
# against the top. Data arrivals carry the constraints' derates (late for max, early for min), while the means are
# taken midway between early and late clock arrival, as at_mean_arrival does; uncertainty is left to both levels'
# own checks. The top's mean leaves out SRAM clock pins and clock gates, as scripts/clock_report.tcl does. The slew
# at a pin is not compared with the partition's own driver model.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
timer=${TIMER:-sta}
if ! command -v "$timer" >/dev/null; then
  echo "port budgets: FAIL, $timer is not installed"
  exit 1
fi

partition=$build/column_readout
[ -f "$partition/7_final.v" ] || partition=build/column_readout
kit=$build/kit
[ -d "$kit" ] || kit=build/kit
out=$build/periphery/port_budgets
mkdir -p "$out" || { echo "port budgets: FAIL, cannot make $out"; exit 1; }

runs=""
for corner in ss_100C_1v60 ff_n40C_1v95; do
  rm -f "$out/$corner.tsv"
  PORT_CORNER=$corner PORT_OUT=$out \
    PORT_PARTITION_NETLIST=$partition/7_final.v PORT_PARTITION_SPEF=$partition/7_final_$corner.spef \
    PORT_TOP_NETLIST=$build/periphery/7_final.v PORT_TOP_SPEF=$build/periphery/7_final_$corner.spef \
    PORT_SRAM_LIB=$kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    timeout 1800 "$timer" -no_splash -exit scripts/port_budgets.tcl >"$out/$corner.log" 2>&1 &
  runs="$runs $!:$corner"
done

status=0
for run in $runs; do
  pid=${run%%:*}
  corner=${run#*:}
  log=$out/$corner.log
  wait "$pid"
  result=$?
  if [ $result -eq 0 ] && grep -q '^port budgets .*: PASS$' "$log"; then
    echo "periphery $corner"
    sed -n '/^clk register means/,/^port budgets .*: [A-Z]*$/p' "$log"
  elif [ $result -eq 2 ] && grep -q '^port budgets .*: FAIL$' "$log"; then
    echo "periphery $corner"
    sed -n '/^clk register means/,/^port budgets .*: [A-Z]*$/p' "$log"
    status=1
  elif grep -q '^port budgets: FAIL' "$log"; then
    grep '^port budgets: FAIL' "$log"
    status=1
  else
    echo "port budgets: FAIL, $corner ended with exit $result and no result, see $log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "port budgets: PASS" || echo "port budgets: FAIL"
exit $status
