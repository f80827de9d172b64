# Adaptation partition sources
rtl/mlsd_pkg.sv
rtl/mlsd_clock_gate.sv
rtl/mlsd_sram_256x64.sv
rtl/mlsd_adapt_control.sv
rtl/mlsd_adapt_divider.sv
rtl/mlsd_adapt_regs.sv
rtl/mlsd_adapt_stats.sv
rtl/mlsd_adapt_tables.sv
rtl/mlsd_adapt_update.sv
rtl/mlsd_adapt_writeout.sv
rtl/mlsd_adapt.sv
