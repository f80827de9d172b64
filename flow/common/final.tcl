# Final stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl

# Load the routed design at the slow and fast corners, timed behind the tree
load_stage route $clock_corners
read_constraints_behind_tree

# Check placement, antennas and the router's rules once more
check_placement -verbose
report_route final

# Save the hand-off database, DEF and netlist without fill and taps
save_stage final 1
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v
puts "flow: wrote $build_dir/final.v"

# Time on extracted parasitics, and keep them as SPEF
read_extracted $build_dir/final.spef
report_timing final
report_hold final
report_stage final
