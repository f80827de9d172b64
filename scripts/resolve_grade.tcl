#!/usr/bin/env tclsh
# Constraints of one speed grade that read alone
#   GRADE=g110 tclsh scripts/resolve_grade.tcl IN.sdc OUT.sdc

set root [file dirname [file dirname [file normalize [info script]]]]
lassign $argv input output
if {$input eq "" || $output eq ""} {
  puts "resolve_grade: usage: resolve_grade.tcl IN.sdc OUT.sdc"
  exit 2
}
source $root/constraints/grades.tcl

# Write the grade's period in place of the file that holds it
set channel [open $input]
set lines [split [read $channel] \n]
close $channel
set resolved {}
foreach line $lines {
  if {[string trim $line] eq "source constraints/grades.tcl"} {
    lappend resolved "# Core period of the speed grade $grade, in ps" "set core_period $core_period"
  } elseif {[string match *grades.tcl* $line]} {
    puts "resolve_grade: FAIL, cannot resolve the line '$line' of $input"
    exit 1
  } else {
    lappend resolved $line
  }
}
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $resolved \n]
close $channel
puts "resolve_grade: $input at $core_period ps ($grade) to $output"
