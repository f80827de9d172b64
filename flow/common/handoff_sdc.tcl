# Hand-off constraints of a level

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl

# Core period of the build's speed grade
source $root_dir/constraints/grades.tcl

# Load the routed level at the slow corner with its extracted parasitics
read_views 0
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Read the mode's constraints behind the tree, which places each port budget at a register near the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Name the register that each budget variable counts from
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set chosen {}
foreach line $lines {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "handoff_sdc: $variable names no register for $clock: $words"
    }
    dict set chosen $variable [sta::get_full_name [lindex $words [expr {$at + 1}]]]
    puts "flow: $clock budgets counted from [dict get $chosen $variable]"
  }
}

# Write the constraints with those registers in place of the procedures that chose them, and the grade's
# period in place of the file that holds it, so that they read without the sign-off kit's procedures
set resolved {}
foreach line $lines {
  if {[string trim $line] eq "source constraints/grades.tcl"} {
    lappend resolved "# Core period of the speed grade $grade, in ps" "set core_period $core_period"
  } elseif {[regexp {^source .*/sdc\.tcl$} $line]} {
    lappend resolved "# Port budgets count from the register nearest the mean clock arrival, found on the routed layout at SS"
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    lappend resolved "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $chosen $variable]}\]\]"
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl|grades\.tcl} $line]} {
    error "handoff_sdc: can't resolve the line '$line'"
  } else {
    lappend resolved $line
  }
}
set target [open $::env(HANDOFF_SDC) w]
puts -nonewline $target [join $resolved \n]
close $target

# Read the written copy once, to show that it stands alone
read_sdc $::env(HANDOFF_SDC)
puts "flow: wrote $::env(HANDOFF_SDC)"
