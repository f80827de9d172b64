# Partition power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw M1 and M2 rails and M5 straps over the whole core; the M6 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Offset the M5 straps so that none straddles an SRAM edge, where it would meet the SRAM's supply bars only in part.
# They run at half the M6 pitch, because the bands remove M6 over most of some SRAMs and over a third of the cells,
# whose current then runs on M5 to the nearest M6 strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2.0}] -offset 1.200

# Center M6 strap pairs in each gap between the bands
set gaps {}
set gap_bottom 0.0
foreach band $plan(bands) {
  lappend gaps [list $gap_bottom [lindex $band 0]]
  set gap_bottom [lindex $band 1]
}
lappend gaps [list $gap_bottom $plan(partition_height)]
foreach gap $gaps {
  lassign $gap bottom top
  set count [expr {int(($top - $bottom - 1.0) / $strap_pitch)} + 1]
  set first [expr {$bottom + (($top - $bottom) - ($count - 1) * $strap_pitch - 0.672) / 2.0 - $plan(partition_margin)}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $first -number_of_straps $count
}

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply bars to the M5 straps
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}

# Build, and stop if a strap lies in a band
pdngen
check_bands
