{
  "top": "mlsd_adapt",
  "files": [
    "build/eco_metal/rtl/mlsd_pkg.sv",
    "build/eco_metal/rtl/mlsd_adapt.sv",
    "build/eco_metal/rtl/mlsd_adapt_control.sv",
    "build/eco_metal/rtl/mlsd_adapt_divider.sv",
    "build/eco_metal/rtl/mlsd_adapt_regs.sv",
    "build/eco_metal/rtl/mlsd_adapt_stats.sv",
    "build/eco_metal/rtl/mlsd_adapt_tables.sv",
    "build/eco_metal/rtl/mlsd_adapt_update.sv",
    "build/eco_metal/rtl/mlsd_adapt_writeout.sv",
    "build/eco_metal/rtl/mlsd_clock_gate.sv",
    "build/eco_metal/rtl/mlsd_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco_metal/rtl/mlsd_reg_pkg.sv",
      "build/eco_metal/rtl/mlsd_acs.sv",
      "build/eco_metal/rtl/mlsd_ahb.sv",
      "build/eco_metal/rtl/mlsd_backward.sv",
      "build/eco_metal/rtl/mlsd_branch_metric.sv",
      "build/eco_metal/rtl/mlsd_canceller.sv",
      "build/eco_metal/rtl/mlsd_dispatch.sv",
      "build/eco_metal/rtl/mlsd_engine.sv",
      "build/eco_metal/rtl/mlsd_forward.sv",
      "build/eco_metal/rtl/mlsd_lane.sv",
      "build/eco_metal/rtl/mlsd_lane_front.sv",
      "build/eco_metal/rtl/mlsd_llr_merge.sv",
      "build/eco_metal/rtl/mlsd_llr_unit.sv",
      "build/eco_metal/rtl/mlsd_reg.sv",
      "build/eco_metal/rtl/mlsd_reset.sv",
      "build/eco_metal/rtl/mlsd_reset_sync.sv",
      "build/eco_metal/rtl/mlsd_slice.sv",
      "build/eco_metal/rtl/mlsd_sram_128x64.sv",
      "build/eco_metal/rtl/mlsd_stat_tap.sv",
      "build/eco_metal/rtl/mlsd_sync.sv",
      "build/eco_metal/rtl/mlsd_table_banks.sv",
      "build/eco_metal/rtl/mlsd_window_buffer.sv",
      "build/eco_metal/model/mlsd_model_pkg.sv",
      "build/eco_metal/tb/mlsd_window_record.sv",
      "build/eco_metal/tb/mlsd_slice_checker.sv",
      "build/eco_metal/tb/mlsd_slice_tb.sv"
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
  "model": "build/eco_metal/model/mlsd_model_pkg.sv",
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
