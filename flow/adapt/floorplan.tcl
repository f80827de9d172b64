# Adaptation floorplan

# Die and core
set margin $plan(partition_margin)
set die_height $plan(partition_height)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# Statistic memories: two columns against the north edge, pins facing the accumulators between them
set rams [instances_of fakeram_256x64]
if {[llength $rams] != 4} {
  error "floorplan: [llength $rams] fakeram_256x64 found, 4 expected"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / 1000.0}]
set ram_height [expr {[$ram_master getHeight] / 1000.0}]

# Stack each column's pair 0.288 um apart (six M4 tracks): the lowest read-data pin lies 0.048 um above the
# macro's edge, and the router cannot reach it beside the M4 obstruction of a macro that abuts below
set ram_gap 0.288
set block_bottom [expr {$core_top - 2 * $ram_height - $ram_gap}]
foreach ram $rams slot {0 1 2 3} {
  set y [expr {$block_bottom + ($slot % 2) * ($ram_height + $ram_gap)}]
  if {$slot < 2} {
    place_macro -macro_name [$ram getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$ram getName] -location [list [expr {$core_right - $ram_width}] $y] -orientation R0
  }
}
set pin_ceiling [expr {$block_bottom - $macro_halo}]

# Statistics in and table bus out on the east edge, below the memories
set pin_pitch 0.384
set east_pins [concat [bus_bits st_valid_i 4] [bus_bits st_context_i 32] [bus_bits st_error_i 40] \
  [bus_bits tbl_busy_i 4] [bus_bits tbl_valid_o 4] [bus_bits tbl_commit_o 4] [bus_bits tbl_addr_o 5] [bus_bits tbl_data_o 12]]
set east_top [place_pin_column $east_pins east 8.0 $pin_pitch]
if {$east_top > $pin_ceiling} {
  error "floorplan: east pins reach $east_top, above the memories at $pin_ceiling"
}

# Register bus, settings, status, reset and scan on the west edge, towards the top's register column
set west_pins [concat reg_req_i reg_write_i [bus_bits reg_addr_i 10 2] [bus_bits reg_wdata_i 32] reg_ack_o [bus_bits reg_rdata_o 32] \
  cfg_adapt_en_i [bus_bits cfg_epoch_i 5] cfg_commit_i stat_ready_o adapt_busy_o \
  rst_core_ni scan_en_i [bus_bits scan_in_i 4] [bus_bits scan_out_o 4]]
set west_top [place_pin_column $west_pins west 8.0 $pin_pitch]
if {$west_top > $pin_ceiling} {
  error "floorplan: west pins reach $west_top, above the memories at $pin_ceiling"
}

# Clock in the middle of the south edge
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2.0}] 0] -pin_size [list 0.024 $plan(pin_length)] -force_to_die_boundary
