# Commands and options that only this place-and-route tool takes

# Buffer the nets of ports under case analysis too, or the scan enable keeps all its loads
proc repair_design_options {} {
  return {-case_ports}
}

# Bound the tree's skew, which the builder would otherwise spend on late paths
proc clock_tree_options {skew} {
  return [list -max_skew $skew]
}

# Check the routed design against the router's rules, and count the markers written to a file
proc count_route_violations {file} {
  file delete -force $file
  detailed_route -check_only -output_drc $file -verbose 0
  return [count_markers $file]
}

# Repair setup and hold on extracted parasitics of the routed design, routing again where cells change
proc repair_routed {setup_margin hold_margin} {
  global platform
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -design_args [repair_design_options]
}

# Let the tree build the clock latency set on register clock pins as skew, in place of timing it as ideal
proc clock_tree_latency_options {} {
  return {-latency_as_skew}
}
