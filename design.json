{
  "top": "ocb",
  "files": [
    "rtl/ocb_sync.sv",
    "rtl/ocb_reset_sync.sv",
    "rtl/ocb_clock_gate.sv",
    "rtl/ocb_sram_256x128.sv",
    "rtl/ocb_sram_256x64.sv",
    "rtl/ocb_sram_128x64.sv",
    "rtl/ocb_async_fifo.sv",
    "rtl/ocb_fabric_pipe.sv",
    "rtl/ocb_device_port.sv",
    "rtl/ocb_inbound_port.sv",
    "rtl/ocb_replay_log.sv",
    "rtl/ocb_clock_ctrl.sv",
    "rtl/ocb_config.sv",
    "rtl/ocb_free_map.sv",
    "rtl/ocb_ingress.sv",
    "rtl/ocb_hold_bank.sv",
    "rtl/ocb_queue_mgr.sv",
    "rtl/ocb_release.sv",
    "rtl/ocb_checkpoint.sv",
    "rtl/ocb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "io_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "io_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ocb_tb",
    "files": [
      "model/ocb_model.sv",
      "tb/ocb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_queue",
      "+test=dense,idle_gap",
      "+test=rollback",
      "+test=core_reset",
      "+test=io_reset",
      "+test=errors,protocol",
      "+test=epochs",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=commit_edges",
      "+test=full_buffer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ocb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/ocb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
