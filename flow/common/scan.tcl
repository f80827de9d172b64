# Scan stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl
source $root_dir/scripts/scan.tcl

# Swap the flops and stitch the chains by name until they are placed
load_stage grid
scan_swap $scan_enable $scan_exclude
scan_stitch $scan_chains
global_connect

# Report and save
report_stage scan
save_stage scan 1
