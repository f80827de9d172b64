# Power grid stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl

# Build the level's grid
load_stage floorplan
source $grid_script

# Check that every supply shape is connected
check_power_grid -net VDD
check_power_grid -net VSS
save_stage grid
