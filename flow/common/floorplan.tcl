# Floorplan stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl

# Read the synthesized netlist
read_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# Lay out die, macros and pins
source $flow_dir/$level/floorplan.tcl

# Cut rows round the macros and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Report and save
report_stage floorplan
save_stage floorplan 1
