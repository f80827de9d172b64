# Abstract and timing view of a level

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl

# One corner per session, from constraints without the driving cell, so that no arc carries the clock driver
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
load_stage $stage
if {$stage ne "place"} {
  read_constraints_behind_tree
}

# Time on the routed metal where there is some
if {$stage in {route final}} {
  read_extracted $build_dir/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}

# Write the timing view
write_timing_model -library_name ${top}_$corner $build_dir/${level}_$corner.lib
puts "flow: wrote $build_dir/${level}_$corner.lib"

# The abstract once, with the slow view, and stop on a partition's M6 obstruction in a band
if {$corner eq "SS"} {
  write_abstract_lef $build_dir/$level.lef
  drop_pin_landings $build_dir/$level.lef
  if {$level ne "slice"} {
    check_abstract_bands $build_dir/$level.lef
  }
  puts "flow: wrote $build_dir/$level.lef"
}
