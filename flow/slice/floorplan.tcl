# Slice floorplan

# Die and core
set margin $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Partitions west to east after the register column: adapt, then lanes 0 to 3, all R0, one channel apart
set adapt [lindex [instances_of mlsd_adapt] 0]
set lanes [instances_of mlsd_lane]
if {[llength $lanes] != 4} {
  error "floorplan: [llength $lanes] lanes found, 4 expected"
}
set adapt_width [expr {[[$adapt getMaster] getWidth] / 1000.0}]
set lane_width [expr {[[[lindex $lanes 0] getMaster] getWidth] / 1000.0}]
set partition_height [expr {[[$adapt getMaster] getHeight] / 1000.0}]
set west_column [expr {$die_width - $plan(east_margin) - $adapt_width - 4 * ($lane_width + $plan(channel))}]
set bottom $plan(south_strip)
if {abs($bottom + $partition_height + $plan(north_strip) - $die_height) > 0.001} {
  error "floorplan: strips and partitions make [expr {$bottom + $partition_height + $plan(north_strip)}] um, not the die height"
}
foreach x [list $west_column $bottom] {
  if {abs($x / $plan(placement_grid) - round($x / $plan(placement_grid))) > 1e-6} {
    error "floorplan: partition origin $x is off the $plan(placement_grid) um grid"
  }
}
puts [format "flow: west column %.3f um, partitions from y %.3f um" $west_column $bottom]

place_macro -macro_name [$adapt getName] -location [list $west_column $bottom] -orientation R0 -exact
set x [expr {$west_column + $adapt_width + $plan(channel)}]
set lane_left {}
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $x $bottom] -orientation R0 -exact
  lappend lane_left $x
  set x [expr {$x + $lane_width + $plan(channel)}]
}

# Samples on the south edge under their lanes, clock in the middle
set pin_pitch 0.864
foreach lane_x $lane_left l {0 1 2 3} {
  place_pin_row [bus_bits smp_data_i 32 [expr {32 * $l}]] south [expr {$lane_x + ($lane_width - 32 * $pin_pitch) / 2.0}] $pin_pitch
}
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2.0}] 0] -pin_size [list 0.024 $plan(pin_length)] -force_to_die_boundary

# Beat handshake and LLR strobes at the channel between lanes 1 and 2, where the dispatcher sits
set centre_channel [expr {[lindex $lane_left 2] - $plan(channel) / 2.0}]
place_pin_row {smp_valid_i smp_ready_o} south [expr {$centre_channel - $pin_pitch / 2.0}] $pin_pitch
set strobes [concat [bus_bits llr_valid_o 4] [bus_bits llr_first_o 4] [bus_bits llr_last_o 4] [bus_bits llr_restart_o 4]]
place_pin_row $strobes north [expr {$centre_channel - 8 * 0.432}] 0.432

# LLRs on the north edge above their lanes
foreach lane_x $lane_left l {0 1 2 3} {
  set bits {}
  for {set engine 0} {$engine < 4} {incr engine} {
    set bits [concat $bits [bus_bits llr_data_o 12 [expr {48 * $engine + 12 * $l}]]]
  }
  place_pin_row $bits north [expr {$lane_x + ($lane_width - 48 * $pin_pitch) / 2.0}] $pin_pitch
}

# Bus, clocks, resets, sync and scan on the west edge
set west_pins [concat clk_fabric rst_fabric_ni rst_core_ni win_sync_i scan_en_i scan_mode_i \
  ahb_hsel_i [bus_bits ahb_haddr_i 12] [bus_bits ahb_htrans_i 2] ahb_hwrite_i [bus_bits ahb_hsize_i 3] \
  [bus_bits ahb_hburst_i 3] [bus_bits ahb_hprot_i 4] [bus_bits ahb_hwdata_i 32] ahb_hready_i \
  [bus_bits ahb_hrdata_o 32] ahb_hreadyout_o ahb_hresp_o [bus_bits scan_in_i 40] [bus_bits scan_out_o 40]]
place_pin_column $west_pins west 4.0 0.768
