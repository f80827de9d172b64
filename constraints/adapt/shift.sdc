# Adaptation partition, scan shift mode

# Scan clock
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls
# Hold scan_en_i high, as the tester does while shifting, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en_i]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its cell delays get twice the OCV derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
# Late side of the same typical-view margin.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$core -max 3750 [get_ports scan_in_i*]
set_input_delay {*}$core -min 0 [get_ports scan_in_i*]
set_output_delay {*}$core -max 3750 [get_ports scan_out_o*]
set_output_delay {*}$core -min 0 [get_ports scan_out_o*]

# Functional inputs
set_input_delay {*}$core -max 3750 [get_ports {rst_core_ni st_* tbl_busy_i* cfg_* reg_*_i*}]
# The hold shares of the functional mode hold while shifting, since the scan clock takes the same tree
set_input_delay {*}$core -min 0 [get_ports {rst_core_ni cfg_* reg_*_i*}]
set_input_delay {*}$core -min 20 [get_ports {st_* tbl_busy_i*}]

# Functional outputs
set_output_delay {*}$core -max 3750 [get_ports {tbl_*_o* reg_*_o* stat_ready_o adapt_busy_o}]
set_output_delay {*}$core -min 0 [get_ports {tbl_*_o* reg_*_o* stat_ready_o adapt_busy_o}]
