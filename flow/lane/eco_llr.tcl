# LLR saturation ECO on the routed lane

source [file join [file dirname [info script]] .. common procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl
set start_dir $::env(ECO_START_DIR)

# Load release 1.0's routed lane at the slow and fast corners, timed on its extracted parasitics
read_views 0 $clock_corners
read_db $start_dir/final.odb
read_constraints
read_constraints_behind_tree
read_spef $start_dir/final.spef
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Find the LLR output registers of each engine and the register that enables them
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_llr\.llr_o\\?\[([0-9]+)\\?\]} [$inst getName] -> engine bit]} {
    dict set registers $engine $bit $inst
  }
}
set engines [lsort -dictionary [dict keys $registers]]
if {[llength $engines] != 4} {
  error "eco: found the LLR registers of [llength $engines] engines, not 4"
}
foreach engine $engines {
  if {[dict size [dict get $registers $engine]] != 12} {
    error "eco: $engine has [dict size [dict get $registers $engine]] LLR register bits, not 12"
  }
}
puts "eco: LLR output registers of [llength $engines] engines: [join $engines {, }]"

# Net of a register's data input, and the output pin of a register
proc data_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] has no data net"
  }
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# New cell of a master, placed at a point in um and left for the legalizer
proc new_cell {name master_name x y} {
  global block scale
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Slacks at the LLR registers' data inputs, setup and hold, worst over the corners loaded
proc llr_slacks {} {
  global registers
  set slacks [dict create]
  dict for {engine bits} $registers {
    dict for {bit inst} $bits {
      set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
      dict set slacks [$inst getName] [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  return $slacks
}
set slacks_before [llr_slacks]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before the change, worst setup %.1f ps and hold %.1f ps over the lane" $setup_before $hold_before]

# Make room near the registers: free the fill there and hold every other cell in place
set fill_masters $fill_cells
proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
}

# Open an incremental route with the routing room of the route stage
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/common/bands.tcl
global_route -start_incremental

# Rewire each LLR: a difference of exactly -32 is the pattern 100000 on the data inputs while the engine
# writes, and setting bit 0 then gives -31. Below -32 the saturation already gives 100000, so the same
# cells cover it. The enable term keeps a held value as it is.
set added {}
set touched_nets {}
set fill_window 3.0
set fill_rows 1
set freed 0
foreach engine $engines {
  set enable {}
  foreach inst [$block getInsts] {
    if {[string first "$engine.u_llr.minimum_valid_q" [$inst getName]] == 0} {
      lappend enable $inst
    }
  }
  if {[llength $enable] != 1} {
    error "eco: $engine has [llength $enable] LLR enable registers, not one"
  }
  set enable_pin [output_iterm $enable]
  if {[[$enable_pin getMTerm] getName] ne "QN"} {
    error "eco: [$enable getName] drives [[$enable_pin getMTerm] getName], and the change expects QN"
  }
  set enable_low [$enable_pin getNet]
  lappend touched_nets $enable_low
  set index [lsearch -exact $engines $engine]

  foreach {field low} {lsb 0 msb 6} {
    set bits {}
    for {set k 0} {$k < 6} {incr k} {
      lappend bits [dict get $registers $engine [expr {$low + $k}]]
    }
    set nets [lmap inst $bits {data_net $inst}]
    lappend touched_nets {*}$nets
    set target [lindex $bits 0]
    set box [$target getBBox]
    set x [expr {[$box xMin] / double($scale)}]
    set y [expr {[$box yMin] / double($scale)}]

    # Free the fill within a few microns and rows of the LSB register
    set row_height [expr {[[$target getMaster] getHeight] / double($scale)}]
    foreach inst [$block getInsts] {
      if {![is_fill $inst]} {
        continue
      }
      set fill [$inst getBBox]
      if {abs([$fill xMin] / double($scale) - $x) <= $fill_window && abs([$fill yMin] / double($scale) - $y) <= $fill_rows * $row_height + 0.01} {
        odb::dbInst_destroy $inst
        incr freed
      }
    }

    # Low while bits 1 to 4 are 0 and the engine writes, then set bit 0 where bit 5 is 1
    set name eco_llr_e${index}_$field
    set first [new_cell ${name}_nor3 NOR3x1_ASAP7_75t_R $x $y]
    set second [new_cell ${name}_nor2 NOR2x1_ASAP7_75t_R $x $y]
    set merge [new_cell ${name}_ao31 AO31x2_ASAP7_75t_R $x $y]
    set low_a [odb::dbNet_create $block ${name}_low_a]
    set low_b [odb::dbNet_create $block ${name}_low_b]
    set bit0 [odb::dbNet_create $block ${name}_bit0]
    [$first findITerm A] connect $enable_low
    [$first findITerm B] connect [lindex $nets 1]
    [$first findITerm C] connect [lindex $nets 2]
    [$first findITerm Y] connect $low_a
    [$second findITerm A] connect [lindex $nets 3]
    [$second findITerm B] connect [lindex $nets 4]
    [$second findITerm Y] connect $low_b
    [$merge findITerm A1] connect [lindex $nets 5]
    [$merge findITerm A2] connect $low_a
    [$merge findITerm A3] connect $low_b
    [$merge findITerm B] connect [lindex $nets 0]
    set data [$target findITerm D]
    $data disconnect
    $data connect $bit0
    [$merge findITerm Y] connect $bit0
    lappend added $first $second $merge
    lappend touched_nets $low_a $low_b $bit0
    puts "eco: [$target getName] takes its data from [$merge getName]"
  }
}
set touched_nets [lsort -unique $touched_nets]
global_connect
puts "eco: added [llength $added] cells, freed $freed fill cells, [llength $touched_nets] nets touched"

# Legalize the new cells alone: every placed cell is locked meanwhile
set held {}
set places [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: legalizing the new cells moved $moved placed cells"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($scale)}] [expr {$y / double($scale)}]]
}

# Route the touched nets again, the rest as they are
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
puts "flow: eco global_route overflow on [count_markers $build_dir/reports/congestion_eco.rpt] gcells"
set blockages [block_routing_room]
detailed_route \
  -output_drc $build_dir/reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed $route_seed \
  -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_bands

# Refill the gaps around the new cells and join their supply pins
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
report_route final

# Time the change on the extracted metal
read_extracted $build_dir/final.spef
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]

# Repair only what the change costs: the routed lane of release 1.0 met setup and hold at both corners
if {$setup_after < 0 || $hold_after < 0} {
  puts [format "eco: repairing, worst setup %.1f ps and hold %.1f ps after the change" $setup_after $hold_after]
  repair_routed $routed_setup_margin $routed_hold_margin
  report_route final
  read_extracted $build_dir/final.spef
  set setup_after [sta::worst_slack -max]
  set hold_after [sta::worst_slack -min]
}
puts [format "eco: after the change, worst setup %.1f ps and hold %.1f ps over the lane" $setup_after $hold_after]

# Slack of every LLR register before and after
set slacks_after [llr_slacks]
set report [open $build_dir/reports/eco_llr_slack.tsv w]
puts $report "register\tsetup_before_ps\tsetup_after_ps\thold_before_ps\thold_after_ps"
foreach name [lsort -dictionary [dict keys $slacks_after]] {
  lassign [dict get $slacks_before $name] setup_old hold_old
  lassign [dict get $slacks_after $name] setup_new hold_new
  puts $report [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $setup_old $setup_new $hold_old $hold_new]
}
puts $report [format "lane\t%.1f\t%.1f\t%.1f\t%.1f" $setup_before $setup_after $hold_before $hold_after]
close $report
set worst_llr [tcl::mathfunc::min {*}[lmap pair [dict values $slacks_after] {lindex $pair 0}]]
puts [format "eco: worst setup slack at an LLR register %.1f ps" $worst_llr]

# Save the ECO's database, DEF, netlist and parasitics as the lane's final stage
save_stage final 1
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v
puts "flow: wrote $build_dir/final.v"
report_timing final
report_hold final
report_stage final
