{
  "top": "periphery",
  "files": [
    "rtl/periphery.v",
    "rtl/cluster_lane.v",
    "rtl/frame_control.v",
    "rtl/frame_slot.v",
    "rtl/write_allocator.v",
    "rtl/event_builder.v",
    "rtl/trigger_queue.v",
    "rtl/event_formatter.v",
    "rtl/bank_write.v",
    "rtl/bank_ram.v",
    "rtl/bank_read.v",
    "rtl/read_return.v",
    "rtl/top_config.v",
    "rtl/status_crossing.v",
    "rtl/column_readout.v",
    "rtl/dcol_fetch.v",
    "rtl/token_chain.v",
    "rtl/window_mux.v",
    "rtl/cluster_encoder.v",
    "rtl/cluster_port.v",
    "rtl/column_config.v",
    "rtl/config_crossing.v",
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "ring_clk", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "periphery_tb",
    "files": ["tb/periphery_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 21,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=overflow +seed=3",
      "+test=slots +seed=4",
      "+test=queue +seed=5",
      "+test=stamps +seed=6",
      "+test=clk_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=columns +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/event_model.py",
  "macros": [
    {"name": "sky130_sram_2kbyte_1rw1r_32x512_8", "model": ["tb/sram_model.v"]},
    {"name": "column_readout", "model": ["rtl/column_readout.v"]}
  ],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/periphery_func.sdc"]},
  "goal": {"figure": "bench_link_halfwords_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
