# Worst setup path of each path class of a level

source [file join [file dirname [info script]] .. flow common procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl
set stage $::env(STAGE)

# Load the stage at the slow corner, behind the tree where there is one, on the extracted parasitics of a final
# layout
load_stage $stage
if {$stage ne "place"} {
  read_constraints_behind_tree
}
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# Classes: name, then the options that select their paths
set classes [dict create \
  lane {
    acs_forward     {-to {*u_forward.alpha_q*}}
    acs_backward    {-to {*u_backward.beta_q*}}
    branch_metrics  {-to {*u_forward.branch_q* *u_backward.branch_q*}}
    sram_reads      {-from {*u_sram.u_macro}}
    llr_adders      {-to {*u_llr.*_q*}}
    exchange_in     {-from {xt_west_i* xt_east_i*}}
    exchange_out    {-to {xt_west_o* xt_east_o*}}
    table_bus_in    {-from {tbl_*_i*}}
    statistics_out  {-to {st_*}}
  } \
  adapt {
    divider_step    {-to {*u_divider.*_q*}}
    statistics_in   {-from {st_*}}
    table_bus_out   {-to {tbl_*_o*}}
    sram_reads      {-from {*u_sram.u_macro}}
  } \
  slice {
    window_counter  {-to {*u_reg.windows_q* *u_dispatch.count_q*}}
    lane_ports      {-to {u_lane*}}
    adapt_ports     {-to {u_adapt}}
    from_partitions {-from {u_lane* u_adapt}}
    fabric_to_core  {-from_clock clk_fabric -to_clock clk_core}
    core_to_fabric  {-from_clock clk_core -to_clock clk_fabric}
  }]

# Turn a class's patterns into objects: ports or instances by name
proc objects_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] > 0} {
      lappend found {*}$ports
    } else {
      lappend found {*}[get_cells -quiet $pattern]
    }
  }
  return $found
}

# Report the worst path of each class, and fail on a class that matches nothing
set report [open $build_dir/reports/path_classes_$stage.tsv w]
puts $report "class\tslack_ps\tstartpoint\tendpoint"
set missing 0
dict for {name options} [dict get $classes $level] {
  set arguments {}
  foreach {option value} $options {
    if {$option in {-from -to}} {
      set value [objects_of $value]
      if {[llength $value] == 0} {
        puts "classes: $name matches nothing"
        incr missing
        continue
      }
    }
    if {$option in {-from_clock -to_clock}} {
      set option [string map {_clock {}} $option]
      set value [get_clocks $value]
    }
    lappend arguments $option $value
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
  if {[llength $ends] == 0} {
    puts "classes: $name has no timed path"
    incr missing
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  puts [format "classes: %-16s %8.1f ps  %s -> %s" $name $slack $from $to]
  puts $report [format "%s\t%.1f\t%s\t%s" $name $slack $from $to]
}
close $report
if {$missing > 0} {
  error "classes: $missing classes without paths"
}
