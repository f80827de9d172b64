# Speed grades of the core clock

# Core period of each grade, in ps
set grade_periods {g105 952 g110 909}

# Grade of the build, from GRADE; releases 1.0 to 1.3 are the 1.05 GHz grade
set grade g105
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
set core_period [dict get $grade_periods $grade]
