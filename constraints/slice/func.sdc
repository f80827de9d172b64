# Slice top, functional mode

# Core clock of the speed grade
source constraints/grades.tcl
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Test controls
# Hold scan_en_i low, as it is outside test, so that every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en_i]
# Hold scan_mode_i low, so that the core reset passes through its synchronizer.
set_case_analysis 0 [get_ports scan_mode_i]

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

# Samples from the equalizer
set_input_delay {*}$core -max 380 [get_ports {smp_data_i* smp_valid_i}]
set_input_delay {*}$core -min 0 [get_ports {smp_data_i* smp_valid_i}]
set_output_delay {*}$core -max 380 [get_ports smp_ready_o]
set_output_delay {*}$core -min 0 [get_ports smp_ready_o]

# Window sync
set_input_delay {*}$core -max 475 [get_ports win_sync_i]
set_input_delay {*}$core -min 0 [get_ports win_sync_i]

# LLRs to the FEC
set_output_delay {*}$core -max 430 [get_ports llr_*]
set_output_delay {*}$core -min 0 [get_ports llr_*]

# AHB-Lite and its reset
set_input_delay {*}$fabric -max 1250 [get_ports {ahb_*_i* rst_fabric_ni}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_*_i* rst_fabric_ni}]
set_output_delay {*}$fabric -max 1250 [get_ports ahb_*_o*]
set_output_delay {*}$fabric -min 0 [get_ports ahb_*_o*]

# Scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in_i\[$chain\]"
  lappend core_scan_out "scan_out_o\[$chain\]"
}
# A quarter of the core period on the core chains' ports
set core_scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 625 [get_ports {scan_in_i[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in_i[39]}]
set_output_delay {*}$fabric -max 625 [get_ports {scan_out_o[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out_o[39]}]

# Core reset
# rst_core_ni is asynchronous and enters only the reset synchronizer. Bound its wire to half a core period and leave hold to the synchronizer.
# The pin gets an arrival at the clock edge, without which the timer leaves the bound untimed.
set_input_delay -clock clk_core -max 0 [get_ports rst_core_ni]
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports rst_core_ni]
# The synchronizer resolves any arrival, so the asynchronous reset has no hold check.
set_false_path -hold -from [get_ports rst_core_ni]

# Clock-domain crossings
# The register handshake and the reset-state synchronizers are the only paths from fabric to core. Bound them to one core period, so that the held access settles before the synchronized request that qualifies it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The synchronizers and the held access make the fabric-to-core paths safe at any arrival, so they have no hold check.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The acknowledge, the read data and the core reset state reach the fabric domain the same way. Bound them to one core period as well.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The synchronizers and the held read data make the core-to-fabric paths safe at any arrival, so they have no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
