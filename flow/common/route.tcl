# Routing stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl

# Load the clock tree at the slow and fast corners, timed behind the tree
load_stage clock $clock_corners
read_constraints_behind_tree
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Set the routing room
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/common/bands.tcl

# Route globally and report the congestion
file delete -force $build_dir/reports/congestion.rpt
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
puts "flow: global_route overflow on [count_markers $build_dir/reports/congestion.rpt] gcells"
estimate_parasitics -global_routing
report_timing global_route
report_hold global_route

# Repair slew and load with a margin for the routed metal. Free the scan enable from its case analysis
# meanwhile: the timer gives a constant net no slew, but sign-off holds its scan-enable pins to the limit.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 10 -cap_margin 10 {*}[repair_design_options]
read_constraints_behind_tree

# Repair setup and hold on the global routes
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
file delete -force $build_dir/reports/congestion_repair.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
puts "flow: global_route_repair overflow on [count_markers $build_dir/reports/congestion_repair.rpt] gcells"
estimate_parasitics -global_routing
report_timing global_route_repair
report_hold global_route_repair

# Repair antenna violations on the global routes
set antennas [check_antennas -report_file $build_dir/reports/antenna_global.rpt]
puts "flow: $antennas antenna violations after global routing"
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# Bind the routing room of the bands in detail too
set blockages [block_routing_room]

# Turn each edge pin's net off the pin's layer at its landing, so that the partition's abstract shows the top
# no metal of the pin's own net beside the pin
if {$partition_bands && $pin_column_depth > 0} {
  lappend blockages {*}[keep_pin_columns $pin_column_depth]
}

# Route in detail
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed $route_seed \
  -verbose 1

# Repair what the routed metal costs, on extracted parasitics
repair_routed $routed_setup_margin $routed_hold_margin
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {$partition_bands} {
  check_bands
}

# Fill every gap in the rows and join the new supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report the router's checks
report_route route

# Save before extraction, which drops the router's patches
save_stage route 1

# Time on extracted parasitics
read_extracted $build_dir/route.spef
report_timing route
report_hold route
report_stage route
