# Slice top, scan shift mode

# Scan clock on both clock ports
# The tester drives one scan clock into both ports, so the two clocks have the same edges and are timed together.
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 5000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Test controls
# Hold scan_en_i high, as the tester does while shifting, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en_i]
# Hold scan_mode_i high, so that the core reset bypasses its synchronizer and follows the tester.
set_case_analysis 1 [get_ports scan_mode_i]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {smp_ready_o ahb_*_o* scan_out_o*}]
set_load 10 [get_ports llr_*]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in_i\[$chain\]"
  lappend core_scan_out "scan_out_o\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in_i[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in_i[39]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out_o[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out_o[39]}]

# Core-domain ports
set_input_delay {*}$core -max 2000 [get_ports {rst_core_ni smp_data_i* smp_valid_i win_sync_i}]
set_input_delay {*}$core -min 0 [get_ports {rst_core_ni smp_data_i* smp_valid_i win_sync_i}]

# Core reset synchronizer
# The first synchronizer stage samples rst_core_ni asynchronously, off the scan chains, and scan mode selects the pin
# past it, so its hold check is dropped. The pin's path through the bypass to the retiming register keeps its check.
set_false_path -hold -from [get_ports rst_core_ni] -to [get_cells {u_reset.u_reset_sync.u_sync.stage1_q*}]
set_output_delay {*}$core -max 2000 [get_ports {smp_ready_o llr_*}]
set_output_delay {*}$core -min 0 [get_ports {smp_ready_o llr_*}]

# Fabric-domain ports
set_input_delay {*}$fabric -max 2000 [get_ports {ahb_*_i* rst_fabric_ni}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_*_i* rst_fabric_ni}]
set_output_delay {*}$fabric -max 2000 [get_ports ahb_*_o*]
set_output_delay {*}$fabric -min 0 [get_ports ahb_*_o*]

# Clock-domain crossings, bounded by the functional core period of the speed grade
source constraints/grades.tcl
# The two trees are not balanced against each other, and the crossing data pins are deselected while shifting. Keep the functional bound from fabric to core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold across the crossing is left to the synchronizers, as in the functional mode.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Keep the functional bound from core to fabric too.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Hold across the crossing is left to the synchronizers, as in the functional mode.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
