#!/bin/sh
# drain rate of one dense double-column at PREFETCH_DEPTH 1 and 2
set -eu
cd "$(dirname "$0")/.."

cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sources="rtl/column_readout.v rtl/dcol_fetch.v rtl/token_chain.v rtl/window_mux.v rtl/cluster_encoder.v
  rtl/cluster_port.v rtl/column_config.v rtl/config_crossing.v rtl/clock_gate.v rtl/sync_cell.v rtl/reset_sync.v"

build() {
  folder="build/depth1/depth$1"
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module dcol_depth1_tb -GPREFETCH_DEPTH="$1" --Mdir "$folder/obj" -o bench -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $sources tests/dcol_depth1_tb.sv > "$folder/build.log" 2>&1
}

build 1 &
first=$!
build 2 &
second=$!
wait $first || { echo "depth 1 does not build; see build/depth1/depth1/build.log"; exit 1; }
wait $second || { echo "depth 2 does not build; see build/depth1/depth2/build.log"; exit 1; }

status=0
for depth in 1 2; do
  folder="build/depth1/depth$depth"
  "$folder/obj/bench" > "$folder/run.log" 2>&1 || true
  grep "^depth\|^double-column\|^DEPTH" "$folder/run.log" || true
  if ! grep -q "^DEPTH PASS" "$folder/run.log"; then
    echo "depth $depth failed; see $folder/run.log"
    status=1
  fi
done
exit $status
