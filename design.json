{
  "top": "rdoq",
  "files": [
    "rtl/rdoq_pkg.sv",
    "rtl/rdoq.sv",
    "rtl/rdoq_acs_terms.sv",
    "rtl/rdoq_apb_slave.sv",
    "rtl/rdoq_bm_rate.sv",
    "rtl/rdoq_branch_metric.sv",
    "rtl/rdoq_clock_gate.sv",
    "rtl/rdoq_coef_buffer.sv",
    "rtl/rdoq_core_registers.sv",
    "rtl/rdoq_cost_generator.sv",
    "rtl/rdoq_descriptor_queue.sv",
    "rtl/rdoq_distributor.sv",
    "rtl/rdoq_fifo.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_merger.sv",
    "rtl/rdoq_reset_sync.sv",
    "rtl/rdoq_result_buffer.sv",
    "rtl/rdoq_skid_buffer.sv",
    "rtl/rdoq_sram_256x256.sv",
    "rtl/rdoq_sram_256x64.sv",
    "rtl/rdoq_survivor_memory.sv",
    "rtl/rdoq_toggle_sync.sv",
    "rtl/rdoq_traceback.sv",
    "rtl/rdoq_trellis.sv",
    "rtl/rdoq_trellis_acs.sv",
    "rtl/rdoq_walk_reader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rdoq_tb",
    "files": [
      "tb/rdoq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=backpressure",
      "+test=tables",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=update_beats",
      "+test=framing",
      "+test=ring_wrap",
      "+test=small_blocks",
      "+test=saturation",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdoq_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdoq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_step_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
