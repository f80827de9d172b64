# Scan flop swap and chain stitching

# Find or make the net of a port
proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_scan"]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on an output pin
proc scan_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Swap each plain rising-edge flop for the scan flop of the same drive and threshold
proc scan_swap {scan_enable exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $scan_enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      if {[regexp {^DFF} $master_name]} {
        error "scan: $name is a $master_name, which has no scan twin"
      }
      continue
    }
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for $master_name"
    }

    # Record the connections, then rebuild the flop under its own name
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept left as synchronizer first stages"
  return $swapped
}

# Clock port that reaches a flop, through clock gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Centre of a port's pin
proc scan_port_location {block port_name} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the flop nearest a point out of a list
proc scan_take_nearest {flops_name point} {
  upvar $flops_name flops
  lassign $point px py
  set best -1
  set best_distance 0
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $inst
}

# Chains by location: each starts at the flop nearest its scan input and ends at the flop nearest its
# scan output, so that the port paths stay short; the rest runs in serpentine rows, one column per chain
proc scan_order_by_location {block flops ports row_pitch} {
  set heads {}
  set tails {}
  foreach port_pair $ports {
    lassign $port_pair scan_in scan_out
    lappend heads [scan_take_nearest flops [scan_port_location $block $scan_in]]
    lappend tails [scan_take_nearest flops [scan_port_location $block $scan_out]]
  }
  set count [llength $ports]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set per_chain [expr {int(ceil(double([llength $keyed]) / $count))}]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set column [lrange $keyed [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    set rows [dict create]
    foreach entry $column {
      dict lappend rows [expr {int([lindex $entry 2] / $row_pitch)}] $entry
    }
    set ordered [list [lindex $heads $k]]
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set entries [lsort -integer -index 1 [dict get $rows $row]]
      if {!$forward} {
        set entries [lreverse $entries]
      }
      foreach entry $entries {
        lappend ordered [lindex $entry 0]
      }
      set forward [expr {!$forward}]
    }
    lappend ordered [lindex $tails $k]
    lappend chains $ordered
  }
  return $chains
}

# Chains as loops round the scan ports, for flops spread thinly over a large die: each chain takes a
# slice of the angle seen from the ports, runs out along one half of it and back along the other
proc scan_order_by_loop {block flops ports} {
  set heads {}
  set tails {}
  set px 0.0
  set py 0.0
  foreach port_pair $ports {
    lassign $port_pair scan_in scan_out
    lappend heads [scan_take_nearest flops [scan_port_location $block $scan_in]]
    lappend tails [scan_take_nearest flops [scan_port_location $block $scan_out]]
    foreach port [list $scan_in $scan_out] {
      lassign [scan_port_location $block $port] x y
      set px [expr {$px + $x / (2.0 * [llength $ports])}]
      set py [expr {$py + $y / (2.0 * [llength $ports])}]
    }
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst [expr {atan2($y - $py, $x - $px)}] [expr {hypot($x - $px, $y - $py)}]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set count [llength $ports]
  set per_chain [expr {int(ceil(double([llength $keyed]) / $count))}]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set slice [lrange $keyed [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    set half [expr {[llength $slice] / 2}]
    set outward [lsort -real -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 2 [lrange $slice $half end]]
    set ordered [list [lindex $heads $k]]
    foreach entry [concat $outward $inward] {
      lappend ordered [lindex $entry 0]
    }
    lappend ordered [lindex $tails $k]
    lappend chains $ordered
  }
  return $chains
}

proc scan_order_by_name {flops count} {
  set sorted [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  set per_chain [expr {int(ceil(double([llength $sorted]) / $count))}]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    lappend chains [lrange $sorted [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  }
  return $chains
}

# Remove a tie cell that drove only the scan output
proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Stitch the chains of each clock: by name, or by placed location in columns or loops
proc scan_stitch {chains {order name}} {
  set block [ord::get_db_block]
  set row_pitch [expr {10 * [$block getDbUnitsPerMicron]}]

  # Group the scan flops by clock port
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port reaches [$inst getName]"
    }
    dict lappend domains $root $inst
  }

  # Give each clock its chains and free the old links
  set plan [dict create]
  foreach chain $chains {
    lassign $chain scan_in scan_out clock
    dict lappend plan $clock [list $scan_in $scan_out]
  }
  dict for {clock flops} $domains {
    if {![dict exists $plan $clock]} {
      error "scan: [llength $flops] scan flops on $clock, which has no chain"
    }
  }
  dict for {clock flops} $domains {
    foreach inst $flops {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
    }
  }

  dict for {clock ports} $plan {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flop on $clock"
    }
    set flops [dict get $domains $clock]
    switch $order {
      columns { set orders [scan_order_by_location $block $flops $ports $row_pitch] }
      loops { set orders [scan_order_by_loop $block $flops $ports] }
      default { set orders [scan_order_by_name $flops [llength $ports]] }
    }
    foreach port_pair $ports order $orders {
      lassign $port_pair scan_in scan_out
      set previous [scan_port_net $block $scan_in]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block [$inst findITerm QN] "[$inst getName]_scan_q"]
      }
      set out_term [$block findBTerm $scan_out]
      set old_net [$out_term getNet]
      if {$old_net ne "NULL"} {
        $out_term disconnect
        scan_drop_tie $old_net
      }
      $out_term connect $previous
      puts "scan: $scan_in -> $scan_out on $clock, [llength $order] flops"
    }
  }
}
