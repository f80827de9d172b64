# Adaptation partition, functional mode

# Core clock of the speed grade
source constraints/grades.tcl
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls
# Hold scan_en_i low, as it is outside test, so that every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en_i]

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
# Three quarters of the period outside, one register and its wire inside
set outside [expr {0.75 * $core_period}]

# Reset from the top
set_input_delay {*}$core -max $outside [get_ports rst_core_ni]
set_input_delay {*}$core -min 0 [get_ports rst_core_ni]

# Statistics from the lanes
set_input_delay {*}$core -max $outside [get_ports st_*]
set_input_delay {*}$core -min 20 [get_ports st_*]

# Table bus to the lanes
set_output_delay {*}$core -max $outside [get_ports tbl_*_o*]
set_output_delay {*}$core -min 0 [get_ports tbl_*_o*]
set_input_delay {*}$core -max $outside [get_ports tbl_busy_i*]
set_input_delay {*}$core -min 20 [get_ports tbl_busy_i*]

# Settings and register bus
set_input_delay {*}$core -max $outside [get_ports {cfg_* reg_*_i*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_* reg_*_i*}]
set_output_delay {*}$core -max $outside [get_ports {reg_*_o* stat_ready_o adapt_busy_o}]
set_output_delay {*}$core -min 0 [get_ports {reg_*_o* stat_ready_o adapt_busy_o}]

# Scan chains
set_input_delay {*}$core -max $outside [get_ports scan_in_i*]
set_input_delay {*}$core -min 0 [get_ports scan_in_i*]
set_output_delay {*}$core -max $outside [get_ports scan_out_o*]
set_output_delay {*}$core -min 0 [get_ports scan_out_o*]
