# Placement stage

source [file join [file dirname [info script]] procs.tcl]
source $flow_dir/common/plan.tcl
source $flow_dir/$level/setup.tcl
source $root_dir/scripts/scan.tcl

# Load the scan database and set the routing room
load_stage scan
bar_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
source $flow_dir/common/bands.tcl

# Place for timing and room for routes
global_placement -timing_driven -routability_driven -density $place_density
report_timing global_place

# Move the registers that the level's settings hold to the top's north strip
if {[info exists north_strip_registers] && $north_strip_registers ne ""} {
  move_to_north_strip $north_strip_registers
}

# Move the top's registers that lie out of the spare plan's reach onto its group targets, where the settings ask
if {[info exists spare_reach_margin] && $spare_reach_margin ne ""} {
  source $flow_dir/$level/spare_reach.tcl
}

# Restitch the chains by location
scan_stitch $scan_chains $scan_order

# Buffer every port that switches, so that no port drives or loads logic directly
buffer_ports

# Keep the port buffers through every repair, where the settings ask
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "flow: $kept port buffers kept through repair"
}

# Repair slew, load and fan-out, the scan enable included
estimate_parasitics -placement
repair_design {*}[repair_design_options]
report_timing repair_design

# Win back what the repair buffers cost on long nets
repair_timing -setup
report_timing repair_timing

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report and save, with a DEF for the early sign-off run
estimate_parasitics -placement
report_timing place
report_stage place
if {[info exists regions]} {
  report_regions place $regions
}
save_stage place 1
