{
  "top": "column_readout",
  "files": [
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
    "top": "column_readout_tb",
    "files": ["tb/column_readout_tb.sv"],
    "inc": [],
    "data": ["tests/cases/column_readout"],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=dense_column",
      "+test=cases",
      "+test=reset_main +seed=4",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=6",
      "+test=reset_transfer +seed=7",
      "+test=boundary +seed=8",
      "+test=test_mode +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cluster_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/column_readout_func.sdc"]},
  "goal": {"figure": "bench_drain_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
