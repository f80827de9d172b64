# New nets of the lockstep lane ECO: routed length and slack

source [file join [file dirname [info script]] .. common procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl
set mode $::env(MODE)

# Load the ECO'd top with its extracted parasitics in one mode
read_views 0 $clock_corners
read_db $build_dir/final.odb
read_constraints
read_constraints_behind_tree
read_spef $build_dir/final.spef
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Worst slack of the paths through a net at a corner, or INF where none is timed
proc worst_through {net corner delay} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -corner [sta::find_corner $corner] -group_path_count 1]
  set worst INF
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One row a new net: length, setup and hold at each corner
set channel [open $build_dir/reports/eco_new_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set report [open $build_dir/reports/eco_nets_$mode.tsv w]
puts $report "net\tlength_um\tsetup_SS_ps\tsetup_FF_ps\thold_SS_ps\thold_FF_ps"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco: new net $name is missing or unrouted"
  }
  set length [expr {[[$net getWire] getLength] / double($scale)}]
  set row [list $name [format %.1f $length]]
  foreach delay {max min} {
    foreach corner {SS FF} {
      set slack [worst_through $name $corner $delay]
      lappend row [expr {$slack eq "INF" ? "-" : [format %.1f $slack]}]
    }
  }
  puts $report [join $row "\t"]
  puts "eco: $mode [join $row { }]"
}
close $report
