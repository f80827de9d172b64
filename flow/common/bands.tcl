# Routing room over the partitions

set block [ord::get_db_block]
if {$partition_bands} {

  # Keep partition wires out of the M6 bands
  set die [$block getDieArea]
  foreach band $plan(bands) {
    lassign $band bottom top
    set_global_routing_region_adjustment [list [expr {[$die xMin] / 1000.0}] $bottom [expr {[$die xMax] / 1000.0}] $top] -layer M6 -adjustment 1.0
  }
} else {

  # Keep top wires off the partitions below M6, and on M6 inside the bands
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / 1000.0 + 0.5}]
    set right [expr {[$box xMax] / 1000.0 - 0.5}]
    set bottom [expr {[$box yMin] / 1000.0}]
    set top [expr {[$box yMax] / 1000.0}]
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment [list $left [expr {$bottom + 0.5}] $right [expr {$top - 0.5}]] -layer $layer -adjustment 1.0
    }
    set gap_bottom $bottom
    foreach band $plan(bands) {
      lassign $band band_bottom band_top
      set_global_routing_region_adjustment [list $left $gap_bottom $right [expr {$bottom + $band_bottom}]] -layer M6 -adjustment 1.0
      set gap_bottom [expr {$bottom + $band_top}]
    }
    set_global_routing_region_adjustment [list $left $gap_bottom $right $top] -layer M6 -adjustment 1.0
  }
}
