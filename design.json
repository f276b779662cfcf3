{
  "top": "fraser_rqd",
  "files": [
    "rtl/lib/rqd_clock_gate.sv",
    "rtl/lib/rqd_reset_sync.sv",
    "rtl/lib/rqd_sram_256x32.sv",
    "rtl/lib/rqd_sram_64x256.sv",
    "rtl/lib/rqd_sync2.sv",
    "rtl/engine/rqd_block_control.sv",
    "rtl/engine/rqd_ctl_port.sv",
    "rtl/engine/rqd_drop_lowest.sv",
    "rtl/engine/rqd_emit.sv",
    "rtl/engine/rqd_engine.sv",
    "rtl/engine/rqd_gf_inverse.sv",
    "rtl/engine/rqd_gf_lanes.sv",
    "rtl/engine/rqd_gf_mul.sv",
    "rtl/engine/rqd_hdpc_accumulators.sv",
    "rtl/engine/rqd_input_buffer.sv",
    "rtl/engine/rqd_ldpc_rows.sv",
    "rtl/engine/rqd_lead_search.sv",
    "rtl/engine/rqd_lt_expand.sv",
    "rtl/engine/rqd_op_queue.sv",
    "rtl/engine/rqd_rand.sv",
    "rtl/engine/rqd_row_builder.sv",
    "rtl/engine/rqd_row_reducer.sv",
    "rtl/engine/rqd_row_weight.sv",
    "rtl/engine/rqd_slot_manager.sv",
    "rtl/engine/rqd_small_fifo.sv",
    "rtl/engine/rqd_symbol_banks.sv",
    "rtl/engine/rqd_symbol_unit.sv",
    "rtl/engine/rqd_tail_sequencer.sv",
    "rtl/engine/rqd_tuple.sv",
    "rtl/top/fraser_rqd.sv",
    "rtl/top/rqd_ahb_slave.sv",
    "rtl/top/rqd_async_fifo.sv",
    "rtl/top/rqd_collector.sv",
    "rtl/top/rqd_ctl_bridge.sv",
    "rtl/top/rqd_dispatch_row.sv",
    "rtl/top/rqd_dispatcher.sv",
    "rtl/top/rqd_ingress.sv",
    "rtl/top/rqd_merge_stage.sv",
    "rtl/top/rqd_pass_through.sv",
    "rtl/top/rqd_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.219,
      "target_ns": 1.219
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fraser_rqd_tb",
    "files": [
      "tb/rqd_tb_ahb_checker.sv",
      "tb/rqd_tb_passthrough_checker.sv",
      "tb/rqd_tb_stream_checker.sv",
      "tb/fraser_rqd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=waves",
      "+test=small",
      "+test=hdpc",
      "+test=seven",
      "+test=late",
      "+test=short",
      "+test=resets",
      "+test=tableload",
      "+test=backpressure",
      "+test=passthrough",
      "+test=ready"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "rqd_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fraser_rqd/config.mk",
    "sdc": [
      "constraints/fraser_rqd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
