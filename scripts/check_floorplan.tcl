# Floorplan and scan targets

# Usage: LEVEL=lane DEF=build/lane/place.def START_DEF=build/lane/scan.def openroad -no_splash -exit scripts/check_floorplan.tcl

# Run the body under catch, so that an error in it also ends in a FAIL line
if {![info exists checking]} {
  set checking 1
  if {[catch {source [info script]} message]} {
    puts "FAIL  script                 $message"
    puts "CHECK FLOORPLAN FAIL: the check stopped"
    exit 1
  }
  exit 0
}

set root_dir [file normalize [file dirname [info script]]/..]
set failures 0
set checks 0

proc pass {item text} {
  global checks
  incr checks
  puts [format "pass  %-22s %s" $item $text]
}

proc fail {item text} {
  global checks failures
  incr checks
  incr failures
  puts [format "FAIL  %-22s %s" $item $text]
}

proc judge {item ok text} {
  if {$ok} {
    pass $item $text
  } else {
    fail $item $text
  }
}

# Stop on anything that cannot be read, with the verdict line
proc give_up {text} {
  puts "FAIL  input                  $text"
  puts "CHECK FLOORPLAN FAIL: the layout could not be judged"
  exit 1
}

foreach name {LEVEL DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set level $::env(LEVEL)
set def_file $::env(DEF)
if {$level ni {lane adapt slice}} {
  give_up "LEVEL is $level, not lane, adapt or slice"
}
if {![file readable $def_file]} {
  give_up "$def_file cannot be read"
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
puts "check_floorplan: $level from $def_file"

# Read the flow's settings in an interpreter of their own
set settings [interp create]
$settings eval [list set root_dir $root_dir]
$settings eval [list set flow_dir $root_dir/flow]
$settings eval [list set platform $::env(PLATFORM_DIR)]
$settings eval [list set level $level]
$settings eval [list set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "g105"}]]
foreach file [list $root_dir/flow/common/plan.tcl $root_dir/flow/$level/setup.tcl] {
  if {[catch {$settings eval [list source $file]} message]} {
    give_up "flow settings $file: $message"
  }
}
proc setting {name} {
  global settings
  if {![$settings eval [list info exists $name]]} {
    give_up "the flow's settings have no $name"
  }
  return [$settings eval [list set $name]]
}
set macro_views [setting macro_views]
set macro_halo [setting macro_halo]
set signal_layers [setting signal_layers]
set plan_height [setting plan(partition_height)]
set bands [setting plan(bands)]
set scan_chains [setting scan_chains]
set scan_exclude [setting scan_exclude]
puts "check_floorplan: flow settings read (halo $macro_halo um, layers $signal_layers, [llength $scan_chains] chains)"

# Read the views and the layout
set platform $::env(PLATFORM_DIR)
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach {name view} $macro_views {
    read_lef [dict get $view lef]
  }
  read_def $def_file
} message]} {
  give_up "reading the views and $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$def_file holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  foreach side {xMin yMin xMax yMax} {
    set ${name}_$side [expr {[$box $side] / $dbu}]
  }
}
puts [format "check_floorplan: die %.2f x %.2f um, %d instances" \
  [expr {$die_xMax - $die_xMin}] [expr {$die_yMax - $die_yMin}] [llength [$block getInsts]]]

proc microns {box} {
  global dbu
  lmap side {xMin yMin xMax yMax} { expr {[$box $side] / $dbu} }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}

# Sort the instances
set macros {}
set cells {}
set physical {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match "CORE_*" [$master getType]] || [$master getType] in {ENDCAP WELLTAP}} {
    lappend physical $inst
  } else {
    lappend cells $inst
  }
  if {[$inst getPlacementStatus] eq "UNPLACED" || [$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced [$inst getName]
  }
}
judge placed [expr {[llength $unplaced] == 0 && [llength $cells] > 0}] \
  "[llength $cells] cells, [llength $physical] physical, [llength $macros] macros; [llength $unplaced] unplaced[expr {[llength $unplaced] ? " ([lindex $unplaced 0])" : ""}]"

# Find the side of a macro that holds its signal pins, after its orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set gaps [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        dict incr sides $nearest
      }
    }
  }
  set side [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
  set turned [dict create \
    R0 {west west east east south south north north} \
    MY {west east east west south south north north} \
    MX {west west east east south north north south} \
    R180 {west east east west south north north south}]
  set orient [$inst getOrient]
  if {![dict exists $turned $orient]} {
    return "turned $orient"
  }
  return [dict get $turned $orient $side]
}

# Partition utilization and macro halos
if {$level ne "slice"} {
  set placed_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }

  # Add up the cells of the netlist that placement starts from, as the scan stage wrote it
  if {![info exists ::env(START_DEF)] || ![file readable $::env(START_DEF)]} {
    give_up "START_DEF, the scan stage's layout, is not set or cannot be read"
  }
  set start_area 0.0
  set start_cells 0
  set in_components 0
  set start_channel [open $::env(START_DEF)]
  while {[gets $start_channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        give_up "$::env(START_DEF) names the unknown cell $master_name"
      }
      if {[$master isBlock] || [string match "CORE_*" [$master getType]] || [$master getType] in {ENDCAP WELLTAP}} {
        continue
      }
      set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      incr start_cells
    }
  }
  close $start_channel
  if {$start_cells == 0} {
    give_up "$::env(START_DEF) holds no standard cells"
  }

  set core_area [expr {($core_xMax - $core_xMin) * ($core_yMax - $core_yMin)}]
  # Add up the union of the halo boxes, since the halos of stacked macros overlap
  set boxes {}
  set xs {}
  set ys {}
  foreach inst $macros {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set box [list [expr {max($x0 - $macro_halo, $core_xMin)}] [expr {max($y0 - $macro_halo, $core_yMin)}] \
      [expr {min($x1 + $macro_halo, $core_xMax)}] [expr {min($y1 + $macro_halo, $core_yMax)}]]
    lappend boxes $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set kept_out 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$xa >= $bx0 && $xb <= $bx1 && $ya >= $by0 && $yb <= $by1} {
          set kept_out [expr {$kept_out + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  set free_area [expr {$core_area - $kept_out}]
  set utilization [expr {100.0 * $start_area / $free_area}]
  # The start is the netlist after the scan swap, ahead of placement repair. Within one point of 62% it leaves the
  # 7 to 10 points that taps, repair and the clock tree add under the 72% that routes on M2 to M6.
  judge utilization [expr {abs($utilization - 62.0) <= 1.0}] \
    [format "%.1f%% at start (%d cells), %.1f%% as placed, of %.0f um2 (core less macros and halos), target 62 +- 1" \
      $utilization $start_cells [expr {100.0 * $placed_area / $free_area}] $free_area]

  set crowded {}
  foreach inst $macros {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set zone [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    foreach cell [concat $cells $physical] {
      if {[overlaps $zone [microns [$cell getBBox]]]} {
        lappend crowded "[$cell getName] by [$inst getName]"
      }
    }
  }
  judge halos [expr {$macro_halo > 0 && [llength $crowded] == 0}] \
    "$macro_halo um round [llength $macros] macros, [llength $crowded] cells inside[expr {[llength $crowded] ? ": [lindex $crowded 0]" : ""}]"

  judge height [expr {abs(($die_yMax - $die_yMin) - $plan_height) < 0.01}] \
    [format "%.2f um, the plan's shared partition height %.2f" [expr {$die_yMax - $die_yMin}] $plan_height]
}

# SRAM columns and orientation
proc columns_of {rams} {
  set columns [dict create]
  foreach inst $rams {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    dict lappend columns [format %.3f $x0] $inst
  }
  return $columns
}

if {$level eq "lane"} {
  set rams [lmap inst $macros {if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue; set inst}]
  set columns [columns_of $rams]
  set lines {}
  set ok [expr {[llength $rams] == 8 && [dict size $columns] == 2}]
  dict for {x members} $columns {
    set left [tcl::mathfunc::min {*}[lmap inst $members {lindex [microns [$inst getBBox]] 0}]]
    set right [tcl::mathfunc::max {*}[lmap inst $members {lindex [microns [$inst getBBox]] 2}]]
    set flush [expr {abs($left - $core_xMin) < 0.06 ? "west" : abs($right - $core_xMax) < 0.06 ? "east" : "none"}]
    set ok [expr {$ok && [llength $members] == 4 && $flush ne "none"}]
    lappend lines "[llength $members] flush $flush"
  }
  set flushes [lmap line $lines {lindex $line end}]
  set ok [expr {$ok && "west" in $flushes && "east" in $flushes}]
  judge sram_columns $ok "[llength $rams] SRAMs in [dict size $columns] columns ([join $lines {, }]), two of four flush with the west and east core edges expected"
}
if {$level eq "adapt"} {
  set rams [lmap inst $macros {if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue; set inst}]
  set xs [lsort -unique -real [lmap inst $rams {format %.3f [lindex [microns [$inst getBBox]] 0]}]]
  set ys [lsort -unique -real [lmap inst $rams {format %.3f [lindex [microns [$inst getBBox]] 1]}]]
  set top_edge [tcl::mathfunc::max {*}[lmap inst $rams {lindex [microns [$inst getBBox]] 3}]]
  set bottom_edge [tcl::mathfunc::min {*}[lmap inst $rams {lindex [microns [$inst getBBox]] 1}]]
  judge sram_block [expr {[llength $rams] == 4 && [llength $xs] == 2 && [llength $ys] == 2 && $top_edge - $bottom_edge < 90.0}] \
    [format "%d SRAMs in %d columns and %d rows, %.1f um tall (two by two, about 84 um expected)" [llength $rams] [llength $xs] [llength $ys] [expr {$top_edge - $bottom_edge}]]
}

# Pins face the logic: toward the cells placed level with the macro, or the core's middle before placement
if {$level ne "slice"} {
  set wrong {}
  set middle [expr {($core_xMin + $core_xMax) / 2.0}]
  foreach inst $macros {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach cell $cells {
      lassign [microns [$cell getBBox]] cx0 cy0 cx1 cy1
      set cy [expr {($cy0 + $cy1) / 2.0}]
      if {$cy >= $y0 && $cy <= $y1 && [$cell getPlacementStatus] ne "UNPLACED"} {
        set sum [expr {$sum + ($cx0 + $cx1) / 2.0}]
        incr count
      }
    }
    set logic [expr {$count >= 50 ? $sum / $count : $middle}]
    set wanted [expr {$logic > ($x0 + $x1) / 2.0 ? "east" : "west"}]
    set side [pin_side $inst]
    if {$side ne $wanted} {
      lappend wrong "[$inst getName] [$inst getOrient] has its pins $side, the logic is $wanted"
    }
  }
  judge macro_orientation [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
    "[llength $macros] macros, [llength $wrong] with pins away from their logic[expr {[llength $wrong] ? ": [lindex $wrong 0]" : ""}]"
}

# Partitions at the top: order, orientation, heights and channels
if {$level eq "slice"} {
  set ratio [expr {($die_xMax - $die_xMin) / ($die_yMax - $die_yMin)}]
  judge outline [expr {abs($ratio - 2.5) <= 0.05}] [format "aspect %.3f, 5:2 with the long edge east-west expected" $ratio]

  set partitions {}
  foreach name {u_adapt u_lane0 u_lane1 u_lane2 u_lane3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      give_up "no partition instance $name"
    }
    lappend partitions $inst
  }
  set heights [lsort -unique [lmap inst $partitions {format %.3f [expr {[lindex [microns [$inst getBBox]] 3] - [lindex [microns [$inst getBBox]] 1]}]}]]
  set turned [lmap inst $partitions {if {[$inst getOrient] eq "R0"} continue; $inst getName}]
  judge partitions [expr {[llength $heights] == 1 && [llength $turned] == 0}] \
    "heights [join $heights {, }] um, [llength $turned] not in R0"

  set gaps {}
  set ok 1
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set gap [expr {[lindex [microns [$east getBBox]] 0] - [lindex [microns [$west getBBox]] 2]}]
    lappend gaps [format "%s-%s %.2f" [$west getName] [$east getName] $gap]
    set ok [expr {$ok && $gap > 0 && $gap <= 12.0}]
  }
  judge channels $ok "[join $gaps {, }] um, west to east, each above 0 and at most 12"
}

# Pin sides by port group
set pin_rules [dict create \
  lane {
    {xt_west_* west} {xt_east_* east} {smp_* south} {eng_free_o* south} {clk_core south} {llr_* north}
    {tbl_* west} {st_* west} {cfg_* west} {rst_core_ni west} {scan_* west}
  } \
  adapt {
    {st_* east} {tbl_* east} {cfg_* west} {reg_* west} {stat_ready_o west} {adapt_busy_o west}
    {rst_core_ni west} {scan_* west} {clk_core south}
  } \
  slice {
    {smp_* south} {clk_core south} {llr_* north} {ahb_* west} {win_sync_i west} {rst_core_ni west}
    {rst_fabric_ni west} {clk_fabric west} {scan_* west}
  }]
set misplaced {}
set counted 0
set pin_at [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach rule [dict get $pin_rules $level] {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] == 0} {
    lappend misplaced "$name has no pin shape"
    continue
  }
  lassign [microns [lindex $boxes 0]] x0 y0 x1 y1
  set layer [[[lindex $boxes 0] getTechLayer] getName]
  dict set pin_at $name [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $layer]
  set edge [expr {abs($x0 - $die_xMin) < 0.01 ? "west" : abs($x1 - $die_xMax) < 0.01 ? "east" : abs($y0 - $die_yMin) < 0.01 ? "south" : abs($y1 - $die_yMax) < 0.01 ? "north" : "inside"}]
  incr counted
  if {$wanted eq ""} {
    lappend misplaced "$name has no side in the plan"
  } elseif {$edge ne $wanted} {
    lappend misplaced "$name on $edge, $wanted expected"
  }
}
judge pin_sides [expr {$counted > 0 && [llength $misplaced] == 0}] \
  "$counted pins, [llength $misplaced] off their side[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 2] {; }]" : ""}]"

# Core clock at the middle of the south edge
if {$level eq "slice"} {
  set clock_x [lindex [dict get $pin_at clk_core] 0]
  set offset [expr {abs($clock_x - ($die_xMin + $die_xMax) / 2.0) / ($die_xMax - $die_xMin)}]
  judge clock_pin [expr {$offset <= 0.05}] [format "clk_core %.1f%% of the width from the middle of the south edge, at most 5%%" [expr {100 * $offset}]]
}

# Exchange pins: low on the sides, each output level with the neighbor's matching input
if {$level eq "lane"} {
  set south_band [setting south_band]
  set unmatched {}
  for {set bit 0} {$bit < 24} {incr bit} {
    foreach {output input} {xt_east_o xt_west_i xt_west_o xt_east_i} {
      set out_y [lindex [dict get $pin_at "$output\[$bit\]"] 1]
      set in_y [lindex [dict get $pin_at "$input\[$bit\]"] 1]
      if {abs($out_y - $in_y) > 0.001 || $out_y > $die_yMin + $south_band} {
        lappend unmatched "$output\[$bit\] at $out_y, $input\[$bit\] at $in_y"
      }
    }
  }
  judge exchange_pins [expr {[llength $unmatched] == 0}] \
    "48 pairs, [llength $unmatched] not level or above the ${south_band} um south band[expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"

  set outside {}
  foreach name [dict keys $pin_at] {
    if {![string match tbl_* $name] && ![string match st_* $name] && ![string match cfg_* $name]} continue
    set y [expr {[lindex [dict get $pin_at $name] 1] - $die_yMin}]
    set inside 0
    foreach band $bands {
      if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outside $name
    }
  }
  judge bus_pins [expr {[llength $outside] == 0}] \
    "[llength $outside] table, statistic or setting pins outside the M6 bands that carry them over the lanes[expr {[llength $outside] ? ": [lindex $outside 0]" : ""}]"
}

# Routing layers: the flow's setting, pins and any routed wire
set top_layer [expr {$level eq "slice" ? "M7" : "M6"}]
set layer_number [dict create M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10]
set highest [lindex [split $signal_layers -] end]
judge layer_setting [expr {$highest eq $top_layer}] "the flow routes signals on $signal_layers, up to $top_layer expected"

set above {}
dict for {name where} $pin_at {
  if {[dict get $layer_number [lindex $where 2]] > [dict get $layer_number $top_layer]} {
    lappend above "pin $name on [lindex $where 2]"
  }
}

# Scan the routed nets and special wires of the DEF itself
set section ""
set wired 0
set band_hits {}
set handle [open $def_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line -> found]} {
    set section $found
    continue
  }
  if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} continue
  foreach {whole layer rest} [regexp -all -inline {(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW)\s+(M\d+)\s+([^;]*?)(?=\s+NEW\s|;|$)} $line] {
    incr wired
    if {$section eq "NETS" && [dict get $layer_number $layer] > [dict get $layer_number $top_layer]} {
      lappend above "net wire on $layer"
    }
    if {$level eq "slice" || $layer ne "M6"} continue
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
    set ys {}
    foreach {point x y} $points {
      if {$y ne "*"} {
        lappend ys [expr {$y / $dbu}]
      }
    }
    if {[llength $ys] == 0} continue
    set width 0.0
    if {$section eq "SPECIALNETS" && [regexp {^\s*(\d+)} $rest -> given]} {
      set width [expr {$given / $dbu / 2.0}]
    }
    set low [expr {[tcl::mathfunc::min {*}$ys] - $width - $die_yMin}]
    set high [expr {[tcl::mathfunc::max {*}$ys] + $width - $die_yMin}]
    foreach band $bands {
      if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
        lappend band_hits "[string tolower $section] M6 at [format %.2f $low] to [format %.2f $high] um"
      }
    }
  }
}
close $handle
judge routing_layers [expr {[llength $above] == 0}] \
  "$wired wire statements, [llength $above] above $top_layer[expr {[llength $above] ? ": [lindex $above 0]" : ""}]"

# M6 bands: a third of the tracks over each partition, at most 20 um each, and empty
if {$level ne "slice"} {
  set total 0.0
  set tallest 0.0
  foreach band $bands {
    set tall [expr {[lindex $band 1] - [lindex $band 0]}]
    set total [expr {$total + $tall}]
    set tallest [expr {max($tallest, $tall)}]
  }
  set share [expr {$total / ($die_yMax - $die_yMin)}]
  judge band_plan [expr {$tallest <= 20.0 && $share >= 1.0 / 3.0 - 0.005 && [setting partition_bands] == 1}] \
    [format "%d bands, %.1f%% of the height, tallest %.2f um, kept from the router: %s" [llength $bands] [expr {100 * $share}] $tallest [setting partition_bands]]
  judge bands_free [expr {[llength $band_hits] == 0}] \
    "[llength $band_hits] M6 shapes in the bands[expr {[llength $band_hits] ? ": [lindex $band_hits 0]" : ""}]"
}

# Scan: every flop but a synchronizer's first stage is a scan flop, and each chain runs pin to pin
proc is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

proc passes_through {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

# The input pins and scan outputs that a net feeds, looking through buffers and inverters
proc sinks_of {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[passes_through $master]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} {
            lappend waiting [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out_o* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set flops {}
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  lappend flops $inst
  if {![string match SDF* [$master getName]]} {
    set excused 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excused 1
      }
    }
    if {!$excused || ![string match *stage1* [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
}
judge scan_flops [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
  "[llength $flops] flops, [llength $plain] not scan flops outside a synchronizer's first stage[expr {[llength $plain] ? ": [lindex $plain 0]" : ""}]"

# The port or partition pin that clocks a net, looking back through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_cache
  set start [$net getName]
  if {[info exists clock_cache($start)]} {
    return $clock_cache($start)
  }
  set source "none"
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {if {[$bterm getIoType] ne "INPUT"} continue; $bterm getName}]
    if {[llength $ports]} {
      set source [lindex $ports 0]
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set source "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {![passes_through $master] && ![string match ICG* [$master getName]] || $iterm eq "NULL"} {
      set source [$inst getName]
      break
    }
    set net [$iterm getNet]
  }
  set clock_cache($start) $source
  return $source
}

# The partition and index that the interface gives each chain of the slice
proc chain_home {index} {
  if {$index < 32} {
    return [list "u_lane[expr {$index / 8}]" [expr {$index % 8}]]
  }
  if {$index < 36} {
    return [list u_adapt [expr {$index - 32}]]
  }
  return [list top $index]
}

# The slice also carries the partitions' chains, which the interface numbers 0 to 35
if {$level eq "slice"} {
  for {set k 35} {$k >= 0} {incr k -1} {
    set scan_chains [linsert $scan_chains 0 [list "scan_in_i\[$k\]" "scan_out_o\[$k\]" partition]]
  }
}

set on_chain [dict create]
set broken {}
set lengths {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL"} {
    lappend broken "$scan_in is no port"
    continue
  }
  regexp {\[(\d+)\]} $scan_in -> chain_index
  set net [$bterm getNet]
  set length 0
  set through {}
  set ended ""
  while {$ended eq ""} {
    set next {}
    foreach sink [sinks_of $net] {
      if {[string match *dbBTerm* $sink]} {
        lappend next $sink
      } elseif {[[$sink getMTerm] getName] eq "SI" || [string match scan_in_i* [[$sink getMTerm] getName]]} {
        lappend next $sink
      }
    }
    if {[llength $next] != 1} {
      set ended "[llength $next] scan inputs follow after $length flops, on net [$net getName]"
      break
    }
    set sink [lindex $next 0]
    if {[string match *dbBTerm* $sink]} {
      set ended [expr {[$sink getName] eq $scan_out ? "done" : "ends at [$sink getName]"}]
      break
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
      # Continue from the partition's scan output of the same index
      regexp {\[(\d+)\]} [[$sink getMTerm] getName] -> index
      lappend through [list [$inst getName] $index]
      set out [$inst findITerm "scan_out_o\[$index\]"]
      if {$out eq "NULL"} {
        set ended "[$inst getName] has no scan_out_o\[$index\]"
        break
      }
      set net [$out getNet]
      continue
    }
    if {[dict exists $on_chain [$inst getName]]} {
      set ended "[$inst getName] is on two chains"
      break
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq "partition"} {
      set ended "[$inst getName] of the top is on a partition's chain"
      break
    }
    if {$source ne $clock} {
      set ended "[$inst getName] is clocked from $source, not $clock"
      break
    }
    dict set on_chain [$inst getName] $scan_in
    incr length
    set net "NULL"
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        set net [$out getNet]
      }
    }
  }
  if {$ended eq "done" && $level eq "slice"} {
    lassign [chain_home $chain_index] home index
    set wanted [expr {$home eq "top" ? {} : [list [list $home $index]]}]
    if {$through ne $wanted} {
      set ended "runs through {$through}, the interface gives {$wanted}"
    }
  }
  if {$ended ne "done"} {
    lappend broken "$scan_in: $ended"
  }
  lappend lengths $length
}
# Unused spare flip-flops stay off the chains by design, with every input tied; make check-spares holds them to
# that. A spare that an ECO clocks is a scan flop like any other.
set scan_flops [lmap inst $flops {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match spare_* [$inst getName]] && $clock_net ne "NULL" && [string match spare_g*_tie_* [$clock_net getName]]} continue
  set inst
}]
set missed [expr {[llength $scan_flops] - [dict size $on_chain]}]
judge scan_chains [expr {[llength $scan_chains] > 0 && [llength $broken] == 0 && $missed == 0}] \
  "[llength $scan_chains] chains of [join [lsort -unique -integer $lengths] {, }] flops, [llength $broken] broken, $missed scan flops on none[expr {[llength $broken] ? ": [lindex $broken 0]" : ""}]"

# Verdict
if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures of $checks checks failed for $level"
  exit 1
}
puts "CHECK FLOORPLAN PASS: $checks checks for $level"
