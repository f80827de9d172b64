# Slice power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and M5 straps in the top's own rows; the M9 mesh carries the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300

# Center M6 strap pairs in the strips and between the bands; the partitions cut them
set partition_bottom $plan(south_strip)
set gaps [list [list 0.0 $partition_bottom]]
set gap_bottom $partition_bottom
foreach band $plan(bands) {
  lappend gaps [list $gap_bottom [expr {$partition_bottom + [lindex $band 0]}]]
  set gap_bottom [expr {$partition_bottom + [lindex $band 1]}]
}
lappend gaps [list $gap_bottom [expr {$partition_bottom + $plan(partition_height)}]]
lappend gaps [list [expr {$partition_bottom + $plan(partition_height)}] $die_height]
foreach gap $gaps {
  lassign $gap bottom top
  set count [expr {int(($top - $bottom - 1.0) / $strap_pitch)} + 1]
  set first [expr {$bottom + (($top - $bottom) - ($count - 1) * $strap_pitch - 0.672) / 2.0 - $core_margin}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $first -number_of_straps $count
}

# Lay M7 straps over the whole die, and the M8 and M9 mesh under the bumps, VSS half a pitch from VDD
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
set mesh_spacing [expr {$plan(mesh_pitch) / 2.0 - $plan(mesh_width)}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $plan(mesh_width) -spacing $mesh_spacing -pitch $plan(mesh_pitch) -offset $plan(mesh_offset)
}

# Join the layers; spread the M6 to M7 and M8 to M9 vias to meet the via spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give each partition M7 straps of its own at twice the die's density, with a VDD and VSS pair astride its
# middle, and join them to its M6 supply pins. Sign-off draws a partition's current from the middle of each
# supply pin, and with the die's straps alone 12 of the 20 mV of drop lay on M6 between the nearest strap and
# a lane's middle.
foreach partition {mlsd_lane mlsd_adapt} {
  set middle [expr {[[[ord::get_db] findMaster $partition] getWidth] / 2000.0}]
  set offset [expr {fmod($middle - 0.816, 5.4)}]
  define_pdn_grid -name $partition -voltage_domains CORE -macro -cells $partition -halo {0.54 0.54 0.54 0.54}
  add_pdn_stripe -grid $partition -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset $offset
  add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $partition -layers {M7 M8}
}

# Build
pdngen
