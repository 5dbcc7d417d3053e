{
  "top": "telemetry_pipe",
  "files": [
    "build/e0/rtl/clock_gate.sv",
    "build/e0/rtl/sram_256x64.sv",
    "build/e0/rtl/stack_extractor.sv",
    "build/e0/rtl/hop_reducer.sv",
    "build/e0/rtl/metric_bank.sv",
    "build/e0/rtl/pipe_config.sv",
    "build/e0/rtl/telemetry_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "dargaville_tb",
    "files": [
      "build/e0/rtl/sync_2ff.sv",
      "build/e0/rtl/reset_sync.sv",
      "build/e0/rtl/sram_128x64.sv",
      "build/e0/rtl/record_queue.sv",
      "build/e0/rtl/record_crossbar.sv",
      "build/e0/rtl/score_shard.sv",
      "build/e0/rtl/apb_slave.sv",
      "build/e0/rtl/apb_core_bridge.sv",
      "build/e0/rtl/register_file.sv",
      "build/e0/rtl/reset_pipeline.sv",
      "build/e0/rtl/dargaville.sv",
      "tb/models/fakeram7_128x64.sv",
      "build/e0/tb/dargaville_pkg.sv",
      "build/e0/tb/dargaville_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate",
      "+test=fields",
      "+test=lanes",
      "+test=malformed",
      "+test=registers",
      "+test=forwarding",
      "+test=expiry",
      "+test=resets",
      "+test=transfer_resets",
      "+test=forced_slots"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/run.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/e0/e0.mk",
    "sdc": [
      "constraints/telemetry_pipe_e0_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
