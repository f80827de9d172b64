# Top registers within reach of the spare plan

# Read the top's row of the spare plan
set reach_plan {}
set channel [open $flow_dir/spares/levels.tsv]
set header {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {$header eq ""} {
    set header $fields
  } elseif {[lindex $fields 0] eq $level} {
    foreach key $header value $fields {
      dict set reach_plan $key $value
    }
  }
}
close $channel
if {$reach_plan eq ""} {
  error "flow: no spare plan for $level in flow/spares/levels.tsv"
}

# Find the column and the strips of the plan, as the spare stage does
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
lassign [list [expr {[$core xMin] / $scale}] [expr {[$core yMin] / $scale}] [expr {[$core xMax] / $scale}] \
  [expr {[$core yMax] / $scale}]] x0 y0 x1 y1
set west $x1
set lane_west $x1
set bottom $y1
set top $y0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin] / $scale - $macro_halo)}]
    set bottom [expr {min($bottom, [$box yMin] / $scale - $macro_halo)}]
    set top [expr {max($top, [$box yMax] / $scale + $macro_halo)}]
    if {[$master getName] eq "mlsd_lane"} {
      set lane_west [expr {min($lane_west, [$box xMin] / $scale)}]
    }
  }
}
set region_boxes [dict create west [list $x0 $y0 $west $y1] south [list $lane_west $y0 $x1 $bottom] \
  north [list $lane_west $top $x1 $y1]]

# Place the grid targets of the groups
set targets {}
foreach entry [dict get $reach_plan regions] {
  lassign [split $entry :] region size
  lassign [split $size x] columns rows
  lassign [dict get $region_boxes $region] bx0 by0 bx1 by1
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {$bx0 + ($column + 0.5) * ($bx1 - $bx0) / $columns}] \
        [expr {$by0 + ($row + 0.5) * ($by1 - $by0) / $rows}]]
    }
  }
}

# Distance from a point to the nearest grid target
proc target_distance {x y} {
  global targets
  set best {}
  foreach target $targets {
    lassign $target tx ty
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tx $ty]
    }
  }
  return $best
}

# Move each register outside the column and the strips that lies farther than the plan's distance, less a margin
# for legalization, from every grid target: to the nearest point of the column or a strip that lies as near a
# target, or else onto the nearest target. The strips are full of port registers, so a register may land a few
# microns from where it is put.
set reach [expr {[dict get $reach_plan distance_um] - $spare_reach_margin}]
set inset 0.5
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  set inside 0
  dict for {region region_box} $region_boxes {
    lassign $region_box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      set inside 1
    }
  }
  lassign [target_distance $x $y] distance tx ty
  if {$inside || $distance <= $reach} {
    continue
  }
  set best [list $tx $ty [expr {abs($x - $tx) + abs($y - $ty)}]]
  dict for {region region_box} $region_boxes {
    lassign $region_box bx0 by0 bx1 by1
    set cx [expr {min(max($x, $bx0 + $inset), $bx1 - $inset)}]
    set cy [expr {min(max($y, $by0 + $inset), $by1 - $inset)}]
    set shift [expr {abs($x - $cx) + abs($y - $cy)}]
    if {[lindex [target_distance $cx $cy] 0] <= $reach && $shift < [lindex $best 2]} {
      set best [list $cx $cy $shift]
    }
  }
  lassign $best nx ny shift
  $inst setLocation [expr {round($nx * $scale) - [$box dx] / 2}] [expr {round($ny * $scale) - [$box dy] / 2}]
  $inst setPlacementStatus PLACED
  puts [format "flow: %s moved %.1f um from (%.2f, %.2f) to (%.2f, %.2f) um, %.1f um from the nearest group target" \
    [$inst getName] $shift $x $y $nx $ny [lindex [target_distance $nx $ny] 0]]
  incr moved
}
puts [format "flow: %d registers moved within reach of a spare group target, %d targets, reach %.1f um" $moved \
  [llength $targets] $reach]
