{
  "top": "rpu_top",
  "files": [
    "build/eco/rtl/common/rpu_pkg.sv",
    "build/eco/rtl/common/rpu_clock_gate.sv",
    "build/eco/rtl/common/rpu_fifo.sv",
    "build/eco/rtl/common/rpu_rf_128x64.sv",
    "build/eco/rtl/common/rpu_sram_256x128.sv",
    "build/eco/rtl/slice/event_builder.sv",
    "build/eco/rtl/slice/price_check.sv",
    "build/eco/rtl/slice/relink_engine.sv",
    "build/eco/rtl/slice/relocation_scan.sv",
    "build/eco/rtl/slice/rpu_slice.sv",
    "build/eco/rtl/slice/slice_flag_map.sv",
    "build/eco/rtl/slice/slice_gated_register.sv",
    "build/eco/rtl/slice/slice_ingress.sv",
    "build/eco/rtl/slice/slice_op_pipeline.sv",
    "build/eco/rtl/slice/slice_pick.sv",
    "build/eco/rtl/slice/slice_priority_encoder.sv",
    "build/eco/rtl/slice/slice_record_queue.sv",
    "build/eco/rtl/top/rpu_axi_slave.sv",
    "build/eco/rtl/top/rpu_bq_bcast.sv",
    "build/eco/rtl/top/rpu_column_merge.sv",
    "build/eco/rtl/top/rpu_distribute.sv",
    "build/eco/rtl/top/rpu_egress.sv",
    "build/eco/rtl/top/rpu_ingress.sv",
    "build/eco/rtl/top/rpu_regs.sv",
    "build/eco/rtl/top/rpu_reset_tree.sv",
    "build/eco/rtl/top/rpu_top.sv"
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
      "+test=workload +rule=tick_inside",
      "+test=latency +rule=tick_inside",
      "+test=rescan +rule=tick_inside",
      "+test=appends +rule=tick_inside",
      "+test=fullslice +rule=tick_inside",
      "+test=crossing +rule=tick_inside",
      "+test=credits +rule=tick_inside",
      "+test=resets +rule=tick_inside",
      "+test=axi +rule=tick_inside",
      "+test=edges +rule=tick_inside",
      "+test=quotes +rule=tick_inside",
      "+test=ticks +rule=tick_inside"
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
