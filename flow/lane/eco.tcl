# Lane repair behind the clock tree

read_constraints_behind_tree
estimate_parasitics -placement

# Setup at the slow corner, then hold at both with a margin for the flat timing of the slice
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
