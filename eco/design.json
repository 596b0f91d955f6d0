{
  "top": "ocb",
  "files": [
    "build/epochs/src/rtl/ocb_sync.sv",
    "build/epochs/src/rtl/ocb_reset_sync.sv",
    "build/epochs/src/rtl/ocb_clock_gate.sv",
    "build/epochs/src/rtl/ocb_sram_256x128.sv",
    "build/epochs/src/rtl/ocb_sram_256x64.sv",
    "build/epochs/src/rtl/ocb_sram_128x64.sv",
    "build/epochs/src/rtl/ocb_async_fifo.sv",
    "build/epochs/src/rtl/ocb_fabric_pipe.sv",
    "build/epochs/src/rtl/ocb_device_port.sv",
    "build/epochs/src/rtl/ocb_inbound_port.sv",
    "build/epochs/src/rtl/ocb_replay_log.sv",
    "build/epochs/src/rtl/ocb_clock_ctrl.sv",
    "build/epochs/src/rtl/ocb_config.sv",
    "build/epochs/src/rtl/ocb_free_map.sv",
    "build/epochs/src/rtl/ocb_ingress.sv",
    "build/epochs/src/rtl/ocb_hold_bank.sv",
    "build/epochs/src/rtl/ocb_queue_mgr.sv",
    "build/epochs/src/rtl/ocb_release.sv",
    "build/epochs/src/rtl/ocb_checkpoint.sv",
    "build/epochs/src/rtl/ocb.sv"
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
      "build/epochs/src/model/ocb_model.sv",
      "build/epochs/src/tb/ocb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_queue",
      "+test=dense",
      "+test=idle_gap",
      "+test=rollback",
      "+test=core_reset",
      "+test=io_reset",
      "+test=errors",
      "+test=epochs",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/epochs/src/model/ocb_model.sv",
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
