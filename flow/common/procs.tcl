# Flow procedures

set flow_dir [file normalize [file dirname [info script]]/..]
set root_dir [file dirname $flow_dir]
set level $::env(LEVEL)
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "g105"}]
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $build_dir/reports
source $root_dir/$::env(PNR_HOOK)

# Suffix of a threshold flavor in cell and file names
proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# Read technology, cells and macro views, LEF first; a macro's Liberty path names its corner as CORNER
proc read_views {{with_lef 1} {corners {}}} {
  global platform vt_list macro_views corner
  if {$with_lef} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
      read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
    }
    foreach {name view} $macro_views {
      read_lef [dict get $view lef]
    }
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  } elseif {[llength $corners] == 0} {
    set corners [list $corner]
  }
  foreach view_corner $corners {
    set corner_option {}
    if {[llength $corners] > 1} {
      set corner_option [list -corner $view_corner]
    }
    foreach vt $vt_list {
      foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $view_corner]
      }
    }
    foreach {name view} $macro_views {
      read_liberty {*}$corner_option [string map [list CORNER $view_corner] [dict get $view lib]]
    }
  }
}

# Load the design as the previous stage left it
proc load_stage {stage {corners {}}} {
  global build_dir
  read_views 0 $corners
  read_db $build_dir/$stage.odb
  read_constraints
}

# Constraints and wire parasitics per unit length
proc read_constraints {} {
  global platform
  read_sdc $::env(SDC)
  source $platform/setRC.tcl

  # Estimate clock wires as M5, on which the trees are routed, not as the platform's mean of all layers
  set_wire_rc -clock -layer M5
}

# Bar the cells that repairs must not use
proc bar_cells {} {
  global dont_use
  set_dont_use $dont_use
}

# Save the stage's database, and a DEF for readers of other tools
proc save_stage {stage {with_def 0}} {
  global build_dir
  write_db $build_dir/$stage.odb
  if {$with_def} {
    write_def $build_dir/$stage.def
  }
  puts "flow: saved $build_dir/$stage.odb"
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Cell counts by kind and threshold
proc count_cells {} {
  set counts [dict create cells 0 area 0.0 flops 0 scan 0 gates 0 macros 0 physical 0 LVT 0 RVT 0 SLVT 0 buffers 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {^DFF} $name]} { dict incr counts flops }
    if {[regexp {^SDF} $name]} { dict incr counts scan }
    if {[regexp {^ICG} $name]} { dict incr counts gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[regexp {_SL$} $name]} {
      dict incr counts SLVT
    } elseif {[regexp {_L$} $name]} {
      dict incr counts LVT
    } elseif {[regexp {_R$} $name]} {
      dict incr counts RVT
    }
  }
  return $counts
}

# Cell counts, threshold mix and utilization of a stage
proc report_stage {stage} {
  global build_dir
  set counts [count_cells]
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Rows left after cutting round the macros are the core less macros and halos
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [$box getDX] * [$box getDY] / 1e6}]
  }
  set report [open $build_dir/reports/$stage.summary w]
  foreach channel [list stdout $report] {
    puts $channel "flow: $stage summary of $::level"
    dict for {key value} $counts {
      if {$key eq "area"} {
        puts $channel [format "  %-10s %.1f um2" $key $value]
      } else {
        puts $channel [format "  %-10s %d" $key $value]
      }
    }
    set cells [dict get $counts cells]
    if {$cells > 0} {
      puts $channel [format "  slvt_share %.1f %%" [expr {100.0 * [dict get $counts SLVT] / $cells}]]
    }
    puts $channel [format "  core       %.2f x %.2f um" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
    puts $channel [format "  utilization %.1f %% of %.0f um2 (core less macros and halos)" [expr {100.0 * [dict get $counts area] / $free_area}] $free_area]
  }
  close $report

  # Stop on a threshold mix over the cap
  set cells [dict get $counts cells]
  if {$cells > 0 && 100.0 * [dict get $counts SLVT] / $cells > $::plan(slvt_cap)} {
    error [format "flow: SLVT share %.1f %% is over the cap of %.1f %%" [expr {100.0 * [dict get $counts SLVT] / $cells}] $::plan(slvt_cap)]
  }
}

# Worst setup slack and the worst paths of a stage
proc report_timing {stage} {
  global build_dir
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  puts [format "flow: %s worst setup slack %.1f ps, total negative slack %.1f ps" $stage $worst $total]
  set report [open $build_dir/reports/$stage.timing w]
  puts $report [format "worst_setup_slack_ps %.1f" $worst]
  puts $report [format "total_negative_slack_ps %.1f" $total]
  close $report
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/reports/$stage.paths
  report_checks -path_delay max -group_path_count 1 -digits 1
}

# Nearest routing track at or above a coordinate
proc on_track {value offset pitch} {
  return [expr {$offset + ceil(($value - $offset) / $pitch - 1e-6) * $pitch}]
}

# Pins along a side edge from y_start upwards, one every pitch
proc place_pin_column {ports edge y_start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? [$die xMin] / 1000.0 : [$die xMax] / 1000.0}]
  set y [on_track $y_start 0.012 0.048]
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size [list $::plan(pin_length) 0.024] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

# Pins along the south or north edge from x_start eastwards, one every pitch
proc place_pin_row {ports edge x_start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "south" ? [$die yMin] / 1000.0 : [$die yMax] / 1000.0}]
  set x [on_track $x_start 0.012 0.048]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size [list 0.024 $::plan(pin_length)] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Bits of a bus port, lowest first
proc bus_bits {name width {low 0}} {
  set bits {}
  for {set i $low} {$i < $low + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Fail on any M6 shape of the partition inside a band
proc check_bands {} {
  global plan
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set found 0
  foreach net [$block getNets] {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend boxes [list [$box yMin] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
          lappend boxes [list [$shape yMin] [$shape yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box low high
      foreach band $plan(bands) {
        lassign $band bottom top
        if {$high > $bottom * $scale && $low < $top * $scale} {
          incr found
        }
      }
    }
  }
  if {$found > 0} {
    error "flow: $found M6 shapes inside the bands"
  }
  puts "flow: M6 bands clear"
}

# Worst hold slack and paths, over the corners loaded
proc report_hold {stage} {
  global build_dir
  set worst [sta::worst_slack -min]
  puts [format "flow: %s worst hold slack %.1f ps" $stage $worst]
  set report [open $build_dir/reports/$stage.timing a]
  puts $report [format "worst_hold_slack_ps %.1f" $worst]
  close $report
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $build_dir/reports/$stage.hold_paths
}

# Time the ports against the built tree: the constraints' port delays count from the mean clock arrival
proc read_constraints_behind_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Utilization of named regions {name {x0 y0 x1 y1} ..} in um: cell area over the rows inside each
proc report_regions {stage regions} {
  global build_dir
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set report [open $build_dir/reports/$stage.regions w]
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
      set r [$row getBBox]
      set dx [expr {min([$r xMax] / $scale, $x1) - max([$r xMin] / $scale, $x0)}]
      set dy [expr {min([$r yMax] / $scale, $y1) - max([$r yMin] / $scale, $y0)}]
      if {$dx > 0 && $dy > 0} {
        set rows [expr {$rows + $dx * $dy}]
      }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
      }
      set b [$inst getBBox]
      set x [expr {([$b xMin] + [$b xMax]) / 2.0 / $scale}]
      set y [expr {([$b yMin] + [$b yMax]) / 2.0 / $scale}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $scale / $scale}]
      }
    }
    set line [format "flow: %s region %-10s %6.1f %% of %6.0f um2" $stage $name [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] $rows]
    puts $line
    puts $report $line
  }
  close $report
}

# Routing blockages for the detailed router, which the global router's adjustments do not bind; returns them
# for removal. A partition keeps its wires out of the M6 bands, and the top keeps its wires on M6 inside them.
proc block_routing_room {} {
  global plan partition_bands
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M6]
  set scale [$block getDbUnitsPerMicron]
  set blockages {}
  if {$partition_bands} {
    set die [$block getDieArea]
    foreach band $plan(bands) {
      lassign $band bottom top
      lappend blockages [odb::dbObstruction_create $block $layer \
        [$die xMin] [expr {round($bottom * $scale)}] [$die xMax] [expr {round($top * $scale)}]]
    }
    return $blockages
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set gap_bottom [$box yMin]
    foreach band [concat $plan(bands) [list [list $plan(partition_height) $plan(partition_height)]]] {
      lassign $band band_bottom band_top
      lappend blockages [odb::dbObstruction_create $block $layer \
        [$box xMin] $gap_bottom [$box xMax] [expr {[$box yMin] + round($band_bottom * $scale)}]]
      set gap_bottom [expr {[$box yMin] + round($band_top * $scale)}]
    }
  }
  return $blockages
}

# Routing blockages on the own layer and track of each pin on the south and north edges, from just past the
# pin's landing to a depth inside the partition; returns them for removal. The side edges' pins are left free,
# since blocked there their nets climbed to M5 and M6 beside the pin.
proc keep_pin_columns {depth} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set gap [expr {round(0.05 * $scale)}]
  set reach [expr {round($depth * $scale)}]
  set blockages {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$y0 == [$die yMin]} {
          set area [list $x0 [expr {$y1 + $gap}] $x1 [expr {[$die yMin] + $reach}]]
        } elseif {$y1 == [$die yMax]} {
          set area [list $x0 [expr {[$die yMax] - $reach}] $x1 [expr {$y0 - $gap}]]
        } else {
          continue
        }
        lappend blockages [odb::dbObstruction_create $block $layer {*}$area]
      }
    }
  }
  puts "flow: [llength $blockages] south and north pin columns kept free to [format %.2f $depth] um inside"
  return $blockages
}

# Move the registers whose names match a pattern to the middle of the top's north strip, above the channel
# between lanes 1 and 2, for legalization to take them from there
proc move_to_north_strip {pattern} {
  set block [ord::get_db_block]
  set lanes [lsort -integer -index 0 [lmap lane [instances_of mlsd_lane] {list [[$lane getBBox] xMin] $lane}]]
  set left [[lindex $lanes 1 1] getBBox]
  set right [[lindex $lanes 2 1] getBBox]
  set x [expr {([$left xMax] + [$right xMin]) / 2}]
  set y [expr {([$left yMax] + [[$block getDieArea] yMax]) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts [format "flow: %d registers moved to (%.2f, %.2f) um in the north strip" $moved \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# Antenna and router violations of a routed stage
proc report_route {stage} {
  global build_dir
  set antennas [check_antennas -report_file $build_dir/reports/$stage.antenna]
  set violations [count_route_violations $build_dir/reports/$stage.drc]
  puts "flow: $stage antenna violations $antennas, router violations $violations"
  set report [open $build_dir/reports/$stage.route w]
  puts $report "antenna_violations $antennas"
  puts $report "router_violations $violations"
  close $report
}

# Markers in a report of the router or of congestion; none if the file was not written
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# Extract the routed metal, write it as SPEF and annotate every corner loaded, since the kit has one set of rules
proc read_extracted {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Fail on an M6 obstruction of an abstract inside a band, where the top routes
proc check_abstract_bands {lef} {
  global plan
  set channel [open $lef]
  set layer {}
  set in_obstruction 0
  set found 0
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set in_obstruction 1 }
      END { set in_obstruction 0 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$in_obstruction && $layer eq "M6"} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          foreach band $plan(bands) {
            lassign $band bottom top
            if {max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
              incr found
            }
          }
        }
      }
    }
  }
  close $channel
  if {$found > 0} {
    error "flow: $found M6 obstructions of $lef inside the bands"
  }
  puts "flow: abstract keeps the M6 bands free"
}

# Drop the obstructions of an abstract that only repeat a signal pin and the landing of its own via, which
# reaches 0.012 um past the pin's inner end. The top's rule check takes that metal as foreign, inside the
# end-of-line keepout of the pin, though it is the pin's own net.
proc drop_pin_landings {lef} {
  set reach 0.05
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel

  # Collect the signal pins' shapes by layer
  set pins {}
  set pin {}
  set layer {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1] }
      OBS { set pin {} }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ni {{} VDD VSS}} {
          lappend pins [list $layer {*}[lrange $words 1 4]]
        }
      }
    }
  }

  # Keep every other line, and an obstruction unless it lies within a pin grown by the reach
  set kept {}
  set dropped 0
  set in_obstruction 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS { set in_obstruction 1 }
      END { set in_obstruction 0 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$in_obstruction} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          set inside 0
          foreach shape $pins {
            lassign $shape pin_layer px0 py0 px1 py1
            if {$pin_layer eq $layer && $x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
              set inside 1
              break
            }
          }
          if {$inside} {
            incr dropped
            continue
          }
        }
      }
    }
    lappend kept $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "flow: dropped $dropped obstructions that only cover a pin's own landing"
}
