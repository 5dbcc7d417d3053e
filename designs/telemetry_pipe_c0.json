{
  "top": "telemetry_pipe",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/stack_extractor.sv",
    "rtl/hop_reducer.sv",
    "rtl/metric_bank.sv",
    "rtl/pipe_config.sv",
    "rtl/telemetry_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_128x64.sv",
      "rtl/record_queue.sv",
      "rtl/record_crossbar.sv",
      "rtl/score_shard.sv",
      "rtl/apb_slave.sv",
      "rtl/apb_core_bridge.sv",
      "rtl/register_file.sv",
      "rtl/reset_pipeline.sv",
      "rtl/dargaville.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/dargaville_pkg.sv",
      "tb/dargaville_tb.sv"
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
      "+test=transfer_resets"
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
    "config": "flow/c0/c0.mk",
    "sdc": [
      "constraints/telemetry_pipe_c0_func.sdc"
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
