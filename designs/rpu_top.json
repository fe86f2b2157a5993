{
  "top": "rpu_top",
  "files": [
    "rtl/common/rpu_pkg.sv",
    "rtl/common/rpu_clock_gate.sv",
    "rtl/common/rpu_fifo.sv",
    "rtl/common/rpu_rf_128x64.sv",
    "rtl/common/rpu_sram_256x128.sv",
    "rtl/slice/event_builder.sv",
    "rtl/slice/price_check.sv",
    "rtl/slice/relink_engine.sv",
    "rtl/slice/relocation_scan.sv",
    "rtl/slice/rpu_slice.sv",
    "rtl/slice/slice_flag_map.sv",
    "rtl/slice/slice_gated_register.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/slice_op_pipeline.sv",
    "rtl/slice/slice_pick.sv",
    "rtl/slice/slice_priority_encoder.sv",
    "rtl/slice/slice_record_queue.sv",
    "rtl/top/rpu_axi_slave.sv",
    "rtl/top/rpu_bq_bcast.sv",
    "rtl/top/rpu_column_merge.sv",
    "rtl/top/rpu_distribute.sv",
    "rtl/top/rpu_egress.sv",
    "rtl/top/rpu_ingress.sv",
    "rtl/top/rpu_regs.sv",
    "rtl/top/rpu_reset_tree.sv",
    "rtl/top/rpu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_aclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rpu_tb",
    "files": [
      "tb/rpu_ref_model.sv",
      "tb/rpu_scoreboard.sv",
      "tb/rpu_stimulus.sv",
      "tb/rpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rescan",
      "+test=appends",
      "+test=fullslice",
      "+test=crossing",
      "+test=credits",
      "+test=resets",
      "+test=axi",
      "+test=malformed",
      "+test=edges",
      "+test=quotes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rpu_ref_model.sv",
  "macros": [
    "rpu_slice",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/rpu_top.mk",
    "sdc": [
      "constraints/rpu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_order_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
