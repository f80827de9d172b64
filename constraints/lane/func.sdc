# Lane partition, functional mode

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
set_load 4 [get_ports {eng_free_o* xt_west_o* xt_east_o* st_* tbl_busy_o scan_out_o*}]
set_load 10 [get_ports llr_*]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its cell delays get twice the OCV derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
# Late side of the same typical-view margin.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
# Three quarters of the period outside, one register and its wire inside
set outside [expr {0.75 * $core_period}]

# Reset from the top
set_input_delay {*}$core -max $outside [get_ports rst_core_ni]
set_input_delay {*}$core -min 20 [get_ports rst_core_ni]

# Dispatcher
set_input_delay {*}$core -max $outside [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]
set_output_delay {*}$core -max $outside [get_ports eng_free_o*]
set_output_delay {*}$core -min 0 [get_ports eng_free_o*]

# Crosstalk exchange
set_input_delay {*}$core -max $outside [get_ports {xt_west_i* xt_east_i*}]
set_input_delay {*}$core -min 15 [get_ports {xt_west_i* xt_east_i*}]
set_output_delay {*}$core -max $outside [get_ports {xt_west_o* xt_east_o*}]
set_output_delay {*}$core -min 0 [get_ports {xt_west_o* xt_east_o*}]

# LLR merge
set_output_delay {*}$core -max $outside [get_ports llr_*]
set_output_delay {*}$core -min 0 [get_ports llr_*]

# Statistics and table bus
set_output_delay {*}$core -max $outside [get_ports {st_* tbl_busy_o}]
set_output_delay {*}$core -min 0 [get_ports {st_* tbl_busy_o}]
set_input_delay {*}$core -max $outside [get_ports {tbl_valid_i tbl_addr_i* tbl_data_i* tbl_commit_i}]
set_input_delay {*}$core -min 15 [get_ports {tbl_valid_i tbl_addr_i* tbl_data_i* tbl_commit_i}]

# Settings
set_input_delay {*}$core -max $outside [get_ports cfg_*]
set_input_delay {*}$core -min 20 [get_ports cfg_*]

# Scan chains
set_input_delay {*}$core -max $outside [get_ports scan_in_i*]
set_input_delay {*}$core -min 0 [get_ports scan_in_i*]
set_output_delay {*}$core -max $outside [get_ports scan_out_o*]
set_output_delay {*}$core -min 0 [get_ports scan_out_o*]
