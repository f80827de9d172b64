# Slice top sources; the partitions are read for their ports and stay black boxes
rtl/mlsd_pkg.sv
rtl/mlsd_reg_pkg.sv
rtl/mlsd_clock_gate.sv
rtl/mlsd_sync.sv
rtl/mlsd_reset_sync.sv
rtl/mlsd_reset.sv
rtl/mlsd_ahb.sv
rtl/mlsd_reg.sv
rtl/mlsd_dispatch.sv
rtl/mlsd_llr_merge.sv
rtl/mlsd_lane.sv
rtl/mlsd_adapt.sv
rtl/mlsd_slice.sv
