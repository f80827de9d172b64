# Spare cells on a routed level

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl
set start_dir $::env(SPARE_START_DIR)

# Load the routed start at the slow and fast corners, timed on its extracted parasitics
read_views 0 $clock_corners
read_db $start_dir/final.odb
read_constraints
read_constraints_behind_tree
read_spef $start_dir/final.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read a table of the spare plan, comments and header left out
proc read_table {file} {
  set channel [open $file]
  set rows {}
  set header {}
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}
set mix [read_table $flow_dir/spares/mix.tsv]
set plan_row {}
foreach row [read_table $flow_dir/spares/levels.tsv] {
  if {[dict get $row level] eq $level} {
    set plan_row $row
  }
}
if {$plan_row eq ""} {
  error "spare: no plan for $level in flow/spares/levels.tsv"
}
set group_count [dict get $plan_row groups]

# Slack and leakage of the start, at each corner loaded
proc timing_figures {} {
  set figures [dict create setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]]
  foreach corner $::clock_corners {
    set power [sta::design_power [sta::find_corner $corner]]
    dict set figures leakage_$corner [lindex $power 2]
    dict set figures total_$corner [lindex $power 3]
  }
  return $figures
}
set before [timing_figures]
puts [format "spare: before, worst setup %.1f ps, hold %.1f ps over the level" [dict get $before setup] [dict get $before hold]]

# Register data pins whose setup slack at the slow corner can take a spare's detour, a tenth of the core period
set detour [expr {0.10 * [get_property [get_clocks clk_core] period]}]
set data_pins [lmap pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set pin
}]
set roomy 0
foreach pin $data_pins {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack >= $detour} {
    incr roomy
  }
}
puts [format "spare: %d of %d register data pins have %.1f ps of setup slack or more" $roomy [llength $data_pins] $detour]

# Registers and partitions of the level
set registers {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![string match fakeram* [$master getName]]} {
      lappend partitions $inst
    }
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend registers $inst
  }
}

# Centre of an instance in um
proc centre {inst} {
  global scale
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# Regions that take groups: the core of a partition; at the top, the register column west of the partitions and
# the strips under and over the lanes, which hold the sample and LLR registers. No group goes into a channel.
set core_box [list [expr {[$core xMin] / double($scale)}] [expr {[$core yMin] / double($scale)}] \
  [expr {[$core xMax] / double($scale)}] [expr {[$core yMax] / double($scale)}]]
set region_boxes [dict create core $core_box]
if {[llength $partitions] > 0} {
  set west [lindex $core_box 2]
  set lane_west [lindex $core_box 2]
  set lane_east [lindex $core_box 0]
  set bottom [lindex $core_box 3]
  set top [lindex $core_box 1]
  foreach inst $partitions {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin] / double($scale) - $macro_halo)}]
    set bottom [expr {min($bottom, [$box yMin] / double($scale) - $macro_halo)}]
    set top [expr {max($top, [$box yMax] / double($scale) + $macro_halo)}]
    if {[[$inst getMaster] getName] eq "mlsd_lane"} {
      set lane_west [expr {min($lane_west, [$box xMin] / double($scale))}]
      set lane_east [expr {max($lane_east, [$box xMax] / double($scale))}]
    }
  }
  lassign $core_box x0 y0 x1 y1
  dict set region_boxes west [list $x0 $y0 $west $y1]
  dict set region_boxes south [list $lane_west $y0 $x1 $bottom]
  dict set region_boxes north [list $lane_west $top $x1 $y1]
}

# Group targets: a grid over each region, then one group at the centroid of each set of hot-spot registers
set targets {}
foreach entry [dict get $plan_row regions] {
  lassign [split $entry :] region size
  lassign [split $size x] columns rows
  lassign [dict get $region_boxes $region] x0 y0 x1 y1
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list $region \
        [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}
foreach pattern [dict get $plan_row hot_spots] {
  set sets [dict create]
  foreach inst $registers {
    if {[regexp -- $pattern [$inst getName] -> key]} {
      dict lappend sets $key [centre $inst]
    }
  }
  if {[dict size $sets] == 0} {
    error "spare: no register matches the hot spot $pattern"
  }
  foreach key [lsort -dictionary [dict keys $sets]] {
    set points [dict get $sets $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    set home {}
    dict for {region box} $region_boxes {
      lassign $box x0 y0 x1 y1
      if {$region ne "core" || [dict size $region_boxes] == 1} {
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set home $region
        }
      }
    }
    if {$home eq ""} {
      error [format "spare: the hot spot %s at %.1f %.1f um lies in no region of the level" $key $x $y]
    }
    lappend targets [list $home $x $y]
    puts [format "spare: hot spot %s, %d registers" $key [llength $points]]
  }
}
if {[llength $targets] != $group_count} {
  error "spare: the plan gives [llength $targets] group targets, and the level's count is $group_count"
}

# Free sites: the rows less every cell but fill, kept per row height in database units
set fill_masters [dict create]
foreach name $fill_cells {
  dict set fill_masters $name 1
}
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
}
set occupied [dict create]
set fill_rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $fill_masters [$master getName]]} {
    dict lappend fill_rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
  } else {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Sites under another net's M2 wire or via count as taken: the router would have to move that wire to reach
# a spare's pins, and the stage routes only the tie nets
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottoms [lsort -integer [dict keys $row_segments]]
set row_base [lindex $row_bottoms 0]
set shape [odb::dbShape]
set m2_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || "M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    incr m2_shapes
    set first [expr {($row_base + (([$shape yMin] - $row_base) / $row_height) * $row_height)}]
    for {set y $first} {$y < [$shape yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$shape xMin] [$shape xMax]]
    }
  }
}
puts "spare: $m2_shapes M2 wires and vias of the routed nets keep their sites"

# Free stretches of one row segment between two x values, as {start end}
proc free_runs {y segment low high} {
  global occupied
  lassign $segment seg_low seg_high
  set low [expr {max($low, $seg_low)}]
  set high [expr {min($high, $seg_high)}]
  if {$high <= $low} {
    return {}
  }
  set taken {}
  if {[dict exists $occupied $y]} {
    foreach interval [dict get $occupied $y] {
      lassign $interval a b
      if {$b > $low && $a < $high} {
        lappend taken $interval
      }
    }
  }
  set runs {}
  set cursor $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval a b
    if {$a > $cursor} {
      lappend runs [list $cursor $a]
    }
    set cursor [expr {max($cursor, $b)}]
  }
  if {$cursor < $high} {
    lappend runs [list $cursor $high]
  }
  return $runs
}

# Best free place for a cell of a width near a target, inside a box, all in database units; {} if none
proc find_site {width height tx ty box reach_x reach_y} {
  global row_segments
  lassign $box bx0 by0 bx1 by1
  set best {}
  set best_cost {}
  foreach y [lsort -integer [dict keys $row_segments]] {
    if {$y < $by0 || $y + $height > $by1 || abs($y + $height / 2.0 - $ty) > $reach_y} {
      continue
    }
    foreach segment [dict get $row_segments $y] {
      lassign $segment seg_low seg_high site orient
      set low [expr {max($bx0, $tx - $reach_x)}]
      set high [expr {min($bx1, $tx + $reach_x)}]
      foreach run [free_runs $y $segment $low $high] {
        lassign $run a b
        set first [expr {$seg_low + int(ceil(double($a - $seg_low) / $site)) * $site}]
        set last [expr {$seg_low + int(floor(double($b - $width - $seg_low) / $site)) * $site}]
        if {$last < $first} {
          continue
        }
        set ideal [expr {$tx - $width / 2.0}]
        set x [expr {$seg_low + int(round(($ideal - $seg_low) / $site)) * $site}]
        set x [expr {min(max($x, $first), $last)}]
        set cost [expr {abs($x + $width / 2.0 - $tx) + abs($y + $height / 2.0 - $ty)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Cells of one group, widest first so that the flip-flops find room before the gates
set group_cells {}
foreach row $mix {
  set master [[ord::get_db] findMaster [dict get $row cell]]
  if {$master eq "NULL"} {
    error "spare: no cell [dict get $row cell]"
  }
  for {set k 1} {$k <= [dict get $row count]} {incr k} {
    lappend group_cells [list [dict get $row kind] $k $master [dict get $row tie] [$master getWidth]]
  }
}
set group_cells [lsort -integer -decreasing -index 4 $group_cells]

# Remember where every placed cell stands, to show afterwards that none moved
set places [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $fill_masters [[$inst getMaster] getName]]} {
    dict set places [$inst getName] [$inst getLocation]
  }
}

# Open an incremental route with the routing room of the route stage
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/common/bands.tcl
global_route -start_incremental

# Place each group on free sites nearest its target, inside its region, widening the search until all fit
set spares {}
set spare_nets {}
set group_report [open $build_dir/reports/spare_groups.tsv w]
puts $group_report "group\tregion\ttarget_x_um\ttarget_y_um\tcentre_x_um\tcentre_y_um\tfill_removed"
set fill_removed 0
set index 0
foreach target $targets {
  incr index
  lassign $target region target_x target_y
  set group [format "g%02d" $index]
  set box [dict get $region_boxes $region]
  set fill_before $fill_removed
  set box_dbu [lmap value $box {expr {round($value * $scale)}}]
  set tx [expr {round($target_x * $scale)}]
  set ty [expr {round($target_y * $scale)}]

  # Find a site for every cell, keeping the group's own cells as taken
  set sites {}
  foreach cell $group_cells {
    lassign $cell kind k master tie width
    set height [$master getHeight]
    set site {}
    foreach reach {4 8 16 32 64} {
      set site [find_site $width $height $tx $ty $box_dbu [expr {$reach * $scale}] [expr {$reach * $scale}]]
      if {$site ne ""} {
        break
      }
    }
    if {$site eq ""} {
      error "spare: no free site for spare_${group}_${kind}_$k within 64 um of its target"
    }
    lassign $site x y orient
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    lappend sites [list $cell $x $y $orient]
  }

  # Take out the fill under the group's cells, then place them, fixed and out of reach of any repair
  set group_insts {}
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $sites {
    lassign $entry cell x y orient
    lassign $cell kind k master tie width
    set right [expr {$x + $width}]
    set kept {}
    foreach fill [expr {[dict exists $fill_rows $y] ? [dict get $fill_rows $y] : {}}] {
      lassign $fill inst fill_low fill_high
      if {$fill_high > $x && $fill_low < $right} {
        odb::dbInst_destroy $inst
        incr fill_removed
      } else {
        lappend kept $fill
      }
    }
    dict set fill_rows $y $kept
    lappend group_insts [list $kind $k $master $tie $x $y $orient]
    set sum_x [expr {$sum_x + ($x + $width / 2.0) / $scale}]
    set sum_y [expr {$sum_y + ($y + [$master getHeight] / 2.0) / $scale}]
  }
  set low [odb::dbNet_create $block spare_${group}_tie_lo]
  set high [odb::dbNet_create $block spare_${group}_tie_hi]
  foreach net [list $low $high] {
    $net setSigType SIGNAL
    lappend spare_nets $net
  }
  set created {}
  foreach entry $group_insts {
    lassign $entry kind k master tie x y orient
    set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$k]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend created [list $inst $kind $tie]
    lappend spares $inst
  }

  # Tie every input of the group to its own tie cells, and leave the outputs open
  foreach entry $created {
    lassign $entry inst kind tie
    switch -- $kind {
      tielo { [$inst findITerm L] connect $low }
      tiehi { [$inst findITerm H] connect $high }
      default {
        set net [expr {$tie eq "high" ? $high : $low}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
          }
        }
      }
    }
  }
  set centre_x [expr {$sum_x / [llength $sites]}]
  set centre_y [expr {$sum_y / [llength $sites]}]
  puts $group_report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d" $group $region $target_x $target_y $centre_x $centre_y \
    [expr {$fill_removed - $fill_before}]]
  puts [format "spare: %s (%s) of %d cells at %.1f %.1f um, target %.1f %.1f um" $group $region [llength $created] \
    $centre_x $centre_y $target_x $target_y]
}
close $group_report
global_connect
puts "spare: placed [llength $spares] cells in $group_count groups, took out $fill_removed fill cells"

# Show that no cell of the start moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "spare: $moved cells of the start moved"
}

# Route the new tie nets, the rest as they are
file delete -force $build_dir/reports/congestion_spare.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_spare.rpt
puts "flow: spare global_route overflow on [count_markers $build_dir/reports/congestion_spare.rpt] gcells"
set blockages [block_routing_room]
detailed_route \
  -output_drc $build_dir/reports/spare_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed $route_seed \
  -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {$partition_bands} {
  check_bands
}

# Fill the gaps beside the groups again and join their supply pins
filler_placement -prefix SPARE_FILLER_ $fill_cells
global_connect
check_placement -verbose
report_route final

# Keep every repair off the spares and their tie nets
foreach object [concat $spares $spare_nets] {
  $object setDoNotTouch 1
}

# Time the level on the extracted metal: the spares load no net of the function, so nothing is repaired
read_extracted $build_dir/final.spef
set after [timing_figures]
puts [format "spare: after, worst setup %.1f ps, hold %.1f ps over the level" [dict get $after setup] [dict get $after hold]]
if {[dict get $after setup] < 0 || [dict get $after hold] < 0} {
  error "spare: the level misses timing after the spares, and the stage repairs nothing"
}

# Leakage of the spares alone, at each corner loaded
set spare_names [lmap inst $spares {$inst getName}]
foreach corner $clock_corners {
  set leakage 0.0
  foreach inst [get_cells $spare_names] {
    set power [sta::instance_power $inst [sta::find_corner $corner]]
    set leakage [expr {$leakage + [lindex $power 2]}]
  }
  dict set after spare_leakage_$corner $leakage
  puts [format "spare: leakage of the spares at %s %.3g W" $corner $leakage]
}

# Before and after, one figure a line
set report [open $build_dir/reports/spare_timing.tsv w]
puts $report "figure\tbefore\tafter"
foreach key {setup tns hold} {
  puts $report [format "%s_ps\t%.2f\t%.2f" $key [dict get $before $key] [dict get $after $key]]
}
foreach corner $clock_corners {
  foreach key [list leakage_$corner total_$corner] {
    puts $report [format "%s_w\t%.6g\t%.6g" $key [dict get $before $key] [dict get $after $key]]
  }
  puts $report [format "spare_leakage_%s_w\t0\t%.6g" $corner [dict get $after spare_leakage_$corner]]
}
close $report

# Save the level's final stage: database, DEF, netlist and parasitics
save_stage final 1
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v
puts "flow: wrote $build_dir/final.v"
report_timing final
report_hold final
report_stage final
