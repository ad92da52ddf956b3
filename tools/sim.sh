#!/bin/bash
# usage: tools/sim.sh TOP LOG FILE...
# four-state run from unknown, with the kit's cells as a library
set -u
cd "$(dirname "$0")/.."

top=$1
log=$2
shift 2
simulator=${SIM:-$(sed -nE 's/^SIM\s*:?=\s*(\S+).*/\1/p' tools/tools.mk)}
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

if ! command -v "$simulator" >/dev/null; then
  echo "simulator '$simulator' is not installed" >"$log"
  exit 1
fi
mkdir -p "$(dirname "$log")"
timeout 600 "$simulator" sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" "$@" --top "$top" >"$log" 2>&1
