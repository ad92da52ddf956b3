{
  "top": "periphery",
  "files": [
    "build/eco/src/rtl/periphery.v",
    "build/eco/src/rtl/cluster_lane.v",
    "build/eco/src/rtl/frame_control.v",
    "build/eco/src/rtl/frame_slot.v",
    "build/eco/src/rtl/write_allocator.v",
    "build/eco/src/rtl/event_builder.v",
    "build/eco/src/rtl/trigger_queue.v",
    "build/eco/src/rtl/event_formatter.v",
    "build/eco/src/rtl/bank_write.v",
    "build/eco/src/rtl/bank_ram.v",
    "build/eco/src/rtl/bank_read.v",
    "build/eco/src/rtl/read_return.v",
    "build/eco/src/rtl/top_config.v",
    "build/eco/src/rtl/status_crossing.v",
    "build/eco/src/rtl/column_readout.v",
    "build/eco/src/rtl/dcol_fetch.v",
    "build/eco/src/rtl/token_chain.v",
    "build/eco/src/rtl/window_mux.v",
    "build/eco/src/rtl/cluster_encoder.v",
    "build/eco/src/rtl/cluster_port.v",
    "build/eco/src/rtl/column_config.v",
    "build/eco/src/rtl/config_crossing.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sync_cell.v",
    "build/eco/src/rtl/reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "periphery_tb",
    "files": [
      "build/eco/src/tb/periphery_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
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
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/event_model.py",
  "macros": [
    {
      "name": "sky130_sram_2kbyte_1rw1r_32x512_8",
      "model": [
        "build/eco/src/tb/sram_model.v"
      ]
    },
    {
      "name": "column_readout",
      "model": [
        "build/eco/src/rtl/column_readout.v"
      ]
    }
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/periphery_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_halfwords_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
