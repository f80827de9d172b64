# Options that only this place-and-route tool takes

# Buffer the nets of ports under case analysis too, or the scan enable keeps all its loads
proc repair_design_options {} {
  return {-case_ports}
}

# Bound the tree's skew, which the builder would otherwise spend on late paths
proc clock_tree_options {skew} {
  return [list -max_skew $skew]
}
