# Lane partition sources
rtl/mlsd_pkg.sv
rtl/mlsd_clock_gate.sv
rtl/mlsd_sram_128x64.sv
rtl/mlsd_branch_metric.sv
rtl/mlsd_acs.sv
rtl/mlsd_llr_unit.sv
rtl/mlsd_forward.sv
rtl/mlsd_backward.sv
rtl/mlsd_window_buffer.sv
rtl/mlsd_engine.sv
rtl/mlsd_canceller.sv
rtl/mlsd_lane_front.sv
rtl/mlsd_stat_tap.sv
rtl/mlsd_table_banks.sv
rtl/mlsd_lane.sv
