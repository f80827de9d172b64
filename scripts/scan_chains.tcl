# Scan chains of a placed level

set level $::env(LEVEL)
set def_file $::env(DEF)
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : ""}]
file mkdir $out_dir

# Read the technology, the cells of every threshold and the macro views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set partitions [dict create mlsd_lane lane mlsd_adapt adapt]
set macros {fakeram7_128x64 fakeram_256x64}
if {$level eq "slice"} {
  dict for {module partition} $partitions {
    set folder $partition
    set variable [string toupper $partition]_DIR
    if {[info exists ::env($variable)]} {
      set folder $::env($variable)
    }
    read_lef $::env(BUILD)/$folder/$partition.lef
    read_liberty $::env(BUILD)/$folder/${partition}_TT.lib
  }
} else {
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
read_def $def_file
set block [ord::get_db_block]
puts "scan: read [llength [$block getInsts]] instances of $level from $def_file"

# Read the chains of each partition, traced before the top
set partition_chains [dict create]
if {$level eq "slice"} {
  dict for {module partition} $partitions {
    set table [open $partition_dir/$partition/chains.txt]
    while {[gets $table line] >= 0} {
      lassign $line scan_in scan_out flops inversions
      dict set partition_chains $module $scan_in [list $scan_out $flops $inversions]
    }
    close $table
  }
}

# Find the scan elements that a net reaches through buffers and inverters. A load of any other kind is
# functional logic on a flop's output and ends the search there.
proc chain_successors {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out_o* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in_i* $pin]} {
      lappend found [list partition $iterm $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[chain_successors [$output getNet] $inversions]
      }
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[chain_successors [$output getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# Follow one chain from its scan input to the scan output it reaches
proc trace_chain {block scan_in} {
  global partition_chains
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: $scan_in has no net"
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set path {}
  while {1} {
    set next [chain_successors $net 0]
    if {[llength $next] != 1} {
      error "scan: the chain from $scan_in reaches [llength $next] scan elements after [lindex $path end]: $next"
    }
    lassign [lindex $next 0] kind element buffer_inversions
    incr inversions $buffer_inversions
    switch $kind {
      port {
        return [list $element $flops $inversions $path]
      }
      flop {
        incr flops
        incr inversions
        lappend path [$element getName]
        set net [[$element findITerm QN] getNet]
      }
      partition {
        set inst [$element getInst]
        set module [[$inst getMaster] getName]
        set pin [[$element getMTerm] getName]
        if {![dict exists $partition_chains $module $pin]} {
          error "scan: no traced chain of $module from $pin"
        }
        lassign [dict get $partition_chains $module $pin] partition_out partition_flops partition_inversions
        incr flops $partition_flops
        incr inversions $partition_inversions
        lappend path "[$inst getName]/$pin..$partition_out"
        set net [[$inst findITerm $partition_out] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "scan: the chain from $scan_in stops at an unconnected output after [lindex $path end]"
    }
  }
}

# Trace every chain from the scan inputs
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in_i\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs [list $index [$bterm getName]]
  }
}
set table [open $out_dir/chains.txt w]
set numbers [open $out_dir/chains.dat w]
set chains 0
foreach entry [lsort -integer -index 0 $scan_inputs] {
  set scan_in [lindex $entry 1]
  lassign [trace_chain $block $scan_in] scan_out flops inversions path
  puts $table [list $scan_in $scan_out $flops $inversions]
  regexp {\[(\d+)\]$} $scan_out -> out_index
  puts $numbers "[lindex $entry 0] $out_index $flops $inversions"
  puts [format "scan: %-15s -> %-16s %5d flops, %5d inversions, first %s, last %s" \
    $scan_in $scan_out $flops $inversions [lindex $path 0] [lindex $path end]]
  incr chains
}
close $table
close $numbers
puts "scan: $chains chains traced"

# Count the scan flops that no chain reaches
set on_chains 0
set table [open $out_dir/chains.txt]
while {[gets $table line] >= 0} {
  incr on_chains [lindex $line 2]
}
close $table
set scan_flops 0
set partition_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_net [expr {[string match SDFH* [$master getName]] ? [[$inst findITerm CLK] getNet] : "NULL"}]
  if {[string match spare_* [$inst getName]] && $clock_net ne "NULL" && [string match spare_g*_tie_* [$clock_net getName]]} {

    # Unused spare flip-flops stay off the chains by design, with every input tied; make check-spares holds them
    # to that. A spare that an ECO clocks is a scan flop like any other.
    incr spare_flops
  } elseif {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isBlock] && [dict exists $partitions [$master getName]]} {
    foreach {pin chain} [dict get $partition_chains [$master getName]] {
      incr partition_flops [lindex $chain 1]
    }
  }
}
puts "scan: $scan_flops scan flops of the level and $partition_flops in partitions, $on_chains on the chains, $spare_flops unused spare flip-flops left out"
if {$scan_flops + $partition_flops != $on_chains} {
  error "scan: [expr {$scan_flops + $partition_flops - $on_chains}] scan flops are on no chain"
}

# Write the netlist for simulation, without the physical-only cells
set physical {}
foreach master_pattern {TAPCELL* FILLER* DECAP*} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match $master_pattern $name] && [lsearch $physical $name] < 0} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan: wrote $out_dir/netlist.v"

# Write the harness that maps the level's ports onto the testbench, in shift mode with every clock on one port
set harness [open $out_dir/harness.sv w]
puts $harness "module scan_shift_dut (input logic clk, input logic \[63:0\] scan_in, output logic \[63:0\] scan_out);"
set connections {}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)} $name -> base
  dict lappend ports $base [list $name [$bterm getIoType]]
}
dict for {base bits} $ports {
  set direction [lindex $bits 0 1]
  set width 0
  foreach bit $bits {
    if {[regexp {\[(\d+)\]$} [lindex $bit 0] -> index] && $index + 1 > $width} {
      set width [expr {$index + 1}]
    }
  }
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  switch -glob -- $base {
    clk_* { set value clk }
    scan_en_i - scan_mode_i - rst_* { set value "1'b1" }
    scan_in_i { set value "scan_in\[[expr {$width - 1}]:0\]" }
    default { set value "'0" }
  }
  if {$direction eq "OUTPUT"} {
    puts $harness "  wire ${range}${base};"
    lappend connections "    .$base ($base)"
  } else {
    lappend connections "    .$base ($value)"
  }
  if {$base eq "scan_out_o"} {
    puts $harness "  assign scan_out = 64'(scan_out_o);"
  }
}
puts $harness "  [dict get {lane mlsd_lane adapt mlsd_adapt slice mlsd_slice} $level] dut ("
puts $harness [join $connections ",\n"]
puts $harness "  );"
puts $harness "endmodule"
close $harness
