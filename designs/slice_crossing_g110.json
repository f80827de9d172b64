{
  "top": "mlsd_slice",
  "files": [
    "build/eco_crossing/rtl/mlsd_pkg.sv",
    "build/eco_crossing/rtl/mlsd_reg_pkg.sv",
    "build/eco_crossing/rtl/mlsd_acs.sv",
    "build/eco_crossing/rtl/mlsd_adapt.sv",
    "build/eco_crossing/rtl/mlsd_adapt_control.sv",
    "build/eco_crossing/rtl/mlsd_adapt_divider.sv",
    "build/eco_crossing/rtl/mlsd_adapt_regs.sv",
    "build/eco_crossing/rtl/mlsd_adapt_stats.sv",
    "build/eco_crossing/rtl/mlsd_adapt_tables.sv",
    "build/eco_crossing/rtl/mlsd_adapt_update.sv",
    "build/eco_crossing/rtl/mlsd_adapt_writeout.sv",
    "build/eco_crossing/rtl/mlsd_ahb.sv",
    "build/eco_crossing/rtl/mlsd_backward.sv",
    "build/eco_crossing/rtl/mlsd_branch_metric.sv",
    "build/eco_crossing/rtl/mlsd_canceller.sv",
    "build/eco_crossing/rtl/mlsd_clock_gate.sv",
    "build/eco_crossing/rtl/mlsd_dispatch.sv",
    "build/eco_crossing/rtl/mlsd_engine.sv",
    "build/eco_crossing/rtl/mlsd_forward.sv",
    "build/eco_crossing/rtl/mlsd_lane.sv",
    "build/eco_crossing/rtl/mlsd_lane_front.sv",
    "build/eco_crossing/rtl/mlsd_llr_merge.sv",
    "build/eco_crossing/rtl/mlsd_llr_unit.sv",
    "build/eco_crossing/rtl/mlsd_reg.sv",
    "build/eco_crossing/rtl/mlsd_reset.sv",
    "build/eco_crossing/rtl/mlsd_reset_sync.sv",
    "build/eco_crossing/rtl/mlsd_slice.sv",
    "build/eco_crossing/rtl/mlsd_sram_128x64.sv",
    "build/eco_crossing/rtl/mlsd_sram_256x64.sv",
    "build/eco_crossing/rtl/mlsd_stat_tap.sv",
    "build/eco_crossing/rtl/mlsd_sync.sv",
    "build/eco_crossing/rtl/mlsd_table_banks.sv",
    "build/eco_crossing/rtl/mlsd_window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_ni",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mlsd_slice_tb",
    "files": [
      "build/eco_crossing/model/mlsd_model_pkg.sv",
      "build/eco_crossing/tb/mlsd_window_record.sv",
      "build/eco_crossing/tb/mlsd_slice_checker.sv",
      "build/eco_crossing/tb/mlsd_slice_tb.sv"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_crossing/model/mlsd_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "mlsd_lane",
    "mlsd_adapt"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/setup.tcl",
    "sdc": [
      "constraints/slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
