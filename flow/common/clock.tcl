# Clock tree stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl

# Load the placement at the slow and fast corners
load_stage place $clock_corners
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/common/bands.tcl
estimate_parasitics -placement

# Build the level's tree
source $flow_dir/$level/clock.tcl
report_clock_skew
report_timing tree

# Repair behind the tree, then report and save
source $flow_dir/$level/eco.tcl
report_timing clock
report_hold clock
report_stage clock
save_stage clock 1
