# Lockstep lane ECO on the spares of the routed top

source [file join [file dirname [info script]] .. common procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl
set start_dir $::env(ECO_START_DIR)
set plan_file $::env(ECO_PLAN)
set spare_map_file $::env(SPARE_MAP)

# Load release 1.2's routed top at the slow and fast corners, timed on its extracted parasitics
read_views 0 $clock_corners
read_db $start_dir/final.odb
read_constraints
read_constraints_behind_tree
read_spef $start_dir/final.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before the change, worst setup %.1f ps and hold %.1f ps over the top" $setup_before $hold_before]

# Remember every cell of the start, fill included, to show afterwards that the base layers are as they were
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Registers by their RTL name, the text before the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set plain [string map {\\ {}} [$inst getName]]
    dict lappend registers [lindex [split $plain \$] 0] $inst
  }
}
proc find_register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: no single register $name in the start"
  }
  return [lindex [dict get $registers $name] 0]
}

# Driver of a net, and the net on a pin
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# Register behind a net through buffers and inverters, with the count of inversions; {} where a gate comes first
proc source_register {net} {
  set inversions 0
  while 1 {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [list [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] [expr {$inversions + 1}]]
    }
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^BUF} $master]} {
      return {}
    }
    set net [pin_net $inst A]
  }
}

# Nets of a buffer tree from a driver net, without inverters
proc buffer_tree {root} {
  set nets [list $root]
  set waiting [list $root]
  while {[llength $waiting] > 0} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [pin_net $inst Y]
        lappend nets $next
        lappend waiting $next
      }
    }
  }
  return $nets
}

# Centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Read the plan: an instance and its pins a row
set eco_rows {}
set channel [open $plan_file]
set header {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] name pins
  if {$header eq ""} {
    set header $name
    continue
  }
  set map [dict create]
  foreach pair [split $pins " "] {
    if {![regexp {^([A-Z0-9]+)=(\S+)$} $pair -> pin net]} {
      error "eco: cannot read '$pair' in the row of $name"
    }
    dict set map $pin $net
  }
  lappend eco_rows [list $name $map]
}
close $channel
puts "eco: [llength $eco_rows] rows in $plan_file"

# Check each planned spare against the spare map and the start: same cell, every input still on a tie net
set spare_cells [dict create]
set channel [open $spare_map_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "instance\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] name cell group
  dict set spare_cells $name [list $cell $group]
}
close $channel
foreach row $eco_rows {
  lassign $row name pins
  if {![string match spare_* $name]} {
    continue
  }
  if {![dict exists $spare_cells $name]} {
    error "eco: $name is not in the spare map $spare_map_file"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex [dict get $spare_cells $name] 0]} {
    error "eco: $name is not the map's [lindex [dict get $spare_cells $name] 0] in the start"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_g*_tie_* [$net getName]])} {
      error "eco: $name/[[$iterm getMTerm] getName] is not on a tie net, so the spare is in use"
    }
  }
}

# The STATUS clear in the cone of LOCKSTEP_ERR's register: its data comes from an inverter after an AO21,
# whose middle input is an AO32 of the clear's three terms and the register's own output
set lockstep [find_register u_reg.lockstep_q]
set first [[driver_of [pin_net $lockstep D]] getInst]
set second [[driver_of [pin_net $first A]] getInst]
set clear_gate [[driver_of [pin_net $second A2]] getInst]
if {![string match INV* [[$first getMaster] getName]] || ![string match AO21* [[$second getMaster] getName]] \
  || ![string match AO32* [[$clear_gate getMaster] getName]] || [pin_net $clear_gate B1] ne [pin_net $lockstep QN]} {
  error "eco: the data cone of [$lockstep getName] is not the inverter, AO21 and AO32 that the plan expects"
}
set found [dict create]
foreach pin {A1 A2 A3} {
  set net [pin_net $clear_gate $pin]
  set source [source_register $net]
  set gate [[driver_of $net] getInst]
  if {[lindex $source 0] eq "u_ahb.wdata_q\[0\]"} {
    if {[lindex $source 1] % 2 != 0} {
      error "eco: [$net getName] carries HWDATA bit 0 inverted"
    }
    dict set found wdata0 $net
  } elseif {[string match AND2* [[$gate getMaster] getName]]} {
    foreach {own other} {A B B A} {
      set source [source_register [pin_net $gate $own]]
      if {[lindex $source 0] eq "u_ahb.write_q" && [lindex $source 1] % 2 == 0} {
        dict set found local_write $net
        dict set found local_access [pin_net $gate $other]
      }
    }
  } elseif {[string match AND3* [[$gate getMaster] getName]]} {
    dict set found is_status $net
  }
}
foreach role {wdata0 local_write local_access is_status} {
  if {![dict exists $found $role]} {
    error "eco: no net for $role among the inputs of [$clear_gate getName]"
  }
  puts "eco: $role is net [[dict get $found $role] getName]"
}

# The core reset, high while the core is in reset: the retiming register's inverted output and its buffers
set reset_register [find_register u_reset.retime_n_q]
set reset_nets [buffer_tree [pin_net $reset_register QN]]
puts "eco: the core reset reaches the top's logic over [llength $reset_nets] nets"

# Registers on the leaf nets of the core clock tree, behind no clock gate
set clocked {}
dict for {name insts} $registers {
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [string match clknet_leaf_*_clk_core [$net getName]] && ![string match spare_* $name]} {
      lappend clocked $inst
    }
  }
}

# Nearest instance of a list to another
proc nearest {inst candidates} {
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

# Clock and scan insertion point for a group's flip-flops: the leaf net of the register nearest the group's first
# flop, and on it the nearest chain flop whose output feeds exactly one scan input. The group's flops take that
# leaf net and go into the chain after that flop, one after another.
proc chain_point {inst leaf_net} {
  global block
  set best {}
  set best_distance {}
  foreach candidate [$leaf_net getITerms] {
    set flop [$candidate getInst]
    if {![string match SDFH* [[$flop getMaster] getName]] || [string match spare_* [$flop getName]]} {
      continue
    }
    set next [lmap iterm [[pin_net $flop QN] getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} continue
      set iterm
    }]
    if {[llength $next] != 1} {
      continue
    }
    set d [distance $inst $flop]
    if {$best eq "" || $d < $best_distance} {
      set best [list $flop [lindex $next 0]]
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no chain flop on [$leaf_net getName] for [$inst getName]"
  }
  return $best
}

# Resolve each net of the plan: a net of the start found by function, or a new net
set touched [dict create]
set new_nets [dict create]
set chains [dict create]
proc resolve {token inst} {
  global block found reset_nets clocked new_nets chains touched
  if {![regexp {^<([a-z_0-9]+)(?::(.*))?>$} $token -> role argument]} {
    if {![dict exists $new_nets $token]} {
      if {[$block findNet $token] ne "NULL"} {
        error "eco: the new net $token exists in the start"
      }
      set net [odb::dbNet_create $block $token]
      $net setSigType SIGNAL
      dict set new_nets $token $net
    }
    return [dict get $new_nets $token]
  }
  set group [lindex [split [$inst getName] _] 1]
  switch -- $role {
    mismatch_n { return [pin_net [find_register "u_llr_merge.mismatch_q\[$argument\]"] QN] }
    was { return [pin_net [find_register $argument] D] }
    tie_hi - tie_lo { return [$block findNet spare_${group}_$role] }
    reset {
      set drivers [lmap net $reset_nets {[driver_of $net] getInst}]
      set driver [nearest $inst $drivers]
      return [pin_net $driver [expr {[string match SDF* [[$driver getMaster] getName]] ? "QN" : "Y"}]]
    }
    clock - scan_enable - scan {
      if {![dict exists $chains $group]} {
        set leaf [pin_net [nearest $inst $clocked] CLK]
        lassign [chain_point $inst $leaf] flop next
        dict set chains $group [dict create leaf $leaf flop $flop next $next tail [pin_net $flop QN]]
        puts "eco: group $group takes its clock from [$leaf getName] and enters the scan chain after [$flop getName]"
      }
      if {$role eq "clock"} {
        return [dict get $chains $group leaf]
      }
      if {$role eq "scan_enable"} {
        return [pin_net [dict get $chains $group flop] SE]
      }
      set tail [dict get $chains $group tail]
      dict set chains $group tail [pin_net $inst QN]
      return $tail
    }
    default {
      if {![dict exists $found $role]} {
        error "eco: the plan names <$role>, which the stage does not know"
      }
      return [dict get $found $role]
    }
  }
}

# Open an incremental route with the routing room of the route stage
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/common/bands.tcl
global_route -start_incremental

# Rewire: outputs first, so that a spare's own output net exists before the chain behind it is joined
set used {}
foreach row $eco_rows {
  lassign $row name pins
  if {[string match spare_* $name]} {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    lappend used $inst
  } else {
    set inst [find_register $name]
  }
  set order [lsort -command {apply {{a b} {expr {($a in {Y QN}) ? -1 : (($b in {Y QN}) ? 1 : 0)}}}} [dict keys $pins]]
  foreach pin $order {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    set net [resolve [dict get $pins $pin] $inst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# Close each group's scan chain on the input that followed its insertion point
dict for {group chain} $chains {
  set next [dict get $chain next]
  set old [$next getNet]
  dict set touched [$old getName] $old
  $next disconnect
  $next connect [dict get $chain tail]
  puts "eco: group $group leaves the scan chain into [[$next getInst] getName]"
}

# Every new net has one driver and a load, and no used spare leaves an output open
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "eco: new net $name has $drivers drivers and $loads loads"
  }
}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
puts [format "eco: %d spares used, %d new nets, %d nets touched" [llength $used] [dict size $new_nets] [dict size $touched]]

# Route the touched nets again, the rest as they are
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $build_dir/reports/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
set report [open $build_dir/reports/eco_new_nets.txt w]
foreach name [lsort -dictionary [dict keys $new_nets]] {
  puts $report $name
}
close $report
file delete -force $build_dir/reports/congestion_eco.rpt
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
if {$partition_bands} {
  check_bands
}
report_route final

# The same cells in the same places, fill included: only metal changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] \
    || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set changed [expr {$changed + [dict size $start_cells] - [llength [$block getInsts]]}]
if {$changed != 0} {
  error "eco: $changed cells differ from the start"
}
puts "eco: every one of [dict size $start_cells] cells is where the start has it"

# Keep every later repair off the used spares and the new nets
foreach inst $used {
  $inst setDoNotTouch 1
}
dict for {name net} $new_nets {
  $net setDoNotTouch 1
}

# Time the change on the extracted metal; the stage repairs nothing
read_extracted $build_dir/final.spef
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "eco: after the change, worst setup %.1f ps and hold %.1f ps over the top" $setup_after $hold_after]
set report [open $build_dir/reports/eco_timing.tsv w]
puts $report "figure\tbefore\tafter"
puts $report [format "setup_ps\t%.2f\t%.2f" $setup_before $setup_after]
puts $report [format "hold_ps\t%.2f\t%.2f" $hold_before $hold_after]
close $report

# Save the ECO's database, DEF, netlist and parasitics as the top's final stage
save_stage final 1
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v
puts "flow: wrote $build_dir/final.v"
report_timing final
report_hold final
report_stage final
if {$setup_after < 0 || $hold_after < 0} {
  error "eco: the top misses timing after the change, and the stage repairs nothing"
}
