{
  "top": "mlsd_adapt",
  "files": [
    "rtl/mlsd_pkg.sv",
    "rtl/mlsd_adapt.sv",
    "rtl/mlsd_adapt_control.sv",
    "rtl/mlsd_adapt_divider.sv",
    "rtl/mlsd_adapt_regs.sv",
    "rtl/mlsd_adapt_stats.sv",
    "rtl/mlsd_adapt_tables.sv",
    "rtl/mlsd_adapt_update.sv",
    "rtl/mlsd_adapt_writeout.sv",
    "rtl/mlsd_clock_gate.sv",
    "rtl/mlsd_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_core_ni",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlsd_slice_tb",
    "files": [
      "rtl/mlsd_reg_pkg.sv",
      "rtl/mlsd_acs.sv",
      "rtl/mlsd_ahb.sv",
      "rtl/mlsd_backward.sv",
      "rtl/mlsd_branch_metric.sv",
      "rtl/mlsd_canceller.sv",
      "rtl/mlsd_dispatch.sv",
      "rtl/mlsd_engine.sv",
      "rtl/mlsd_forward.sv",
      "rtl/mlsd_lane.sv",
      "rtl/mlsd_lane_front.sv",
      "rtl/mlsd_llr_merge.sv",
      "rtl/mlsd_llr_unit.sv",
      "rtl/mlsd_reg.sv",
      "rtl/mlsd_reset.sv",
      "rtl/mlsd_reset_sync.sv",
      "rtl/mlsd_slice.sv",
      "rtl/mlsd_sram_128x64.sv",
      "rtl/mlsd_stat_tap.sv",
      "rtl/mlsd_sync.sv",
      "rtl/mlsd_table_banks.sv",
      "rtl/mlsd_window_buffer.sv",
      "model/mlsd_model_pkg.sv",
      "tb/mlsd_window_record.sv",
      "tb/mlsd_slice_checker.sv",
      "tb/mlsd_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=signs",
      "+test=gaps +seed=2",
      "+test=sync +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=both_resets +seed=6",
      "+test=registers +seed=7",
      "+test=statistics +seed=8",
      "+test=adaptation +seed=9",
      "+test=edge_lanes +seed=10",
      "+test=input_stop +seed=12"
    ],
    "instance": "dut.u_adapt"
  },
  "spec": "doc/specification.rst",
  "model": "model/mlsd_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adapt/setup.tcl",
    "sdc": [
      "constraints/adapt/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
