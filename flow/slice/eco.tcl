# Slice repair behind the clock trees

read_constraints_behind_tree
estimate_parasitics -placement

# Setup at the slow corner, then hold at both
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
