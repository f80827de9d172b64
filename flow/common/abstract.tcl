# Abstract and timing view of a placed partition

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl

# One corner per session, from constraints without the driving cell, so that no arc carries the clock driver
set corner $::env(CORNER)
load_stage $::env(VIEW_STAGE)
if {$::env(VIEW_STAGE) ne "place"} {
  read_constraints_behind_tree
}
# Write the timing view
estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner $build_dir/${level}_$corner.lib
puts "flow: wrote $build_dir/${level}_$corner.lib"

# The abstract once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef $build_dir/$level.lef
  puts "flow: wrote $build_dir/$level.lef"
}
