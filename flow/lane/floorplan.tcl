# Lane floorplan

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
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# SRAM columns: engines 0 and 1 west, mirrored so that their pins face east; engines 2 and 3 east
set rams [instances_of fakeram7_128x64]
if {[llength $rams] != 8} {
  error "floorplan: [llength $rams] fakeram7_128x64 found, 8 expected"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / 1000.0}]
set ram_height [expr {[$ram_master getHeight] / 1000.0}]
set quadrant_height [expr {($core_top - $core_bottom - $south_band) / 2.0}]

# Stack each pair 0.288 um apart (six M4 tracks): the lowest read-data pin lies 0.048 um above the macro's
# edge, and the router cannot reach it beside the M4 obstruction of a macro that abuts below
set ram_gap 0.288
foreach {first second} $rams engine {0 1 2 3} {
  set row [expr {$engine % 2}]
  set pair_bottom [expr {$core_bottom + $south_band + $row * $quadrant_height + ($quadrant_height - 2 * $ram_height) / 2.0}]
  if {$engine < 2} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $ram_width}]
    set orientation R0
  }
  place_macro -macro_name [$first getName] -location [list $x $pair_bottom] -orientation $orientation
  place_macro -macro_name [$second getName] -location [list $x [expr {$pair_bottom + $ram_height + $ram_gap}]] -orientation $orientation
}

# Exchange pins low on the side edges: each output at the height of the neighbour's matching input
set exchange_pitch 0.192
set side_pin [list $plan(pin_length) 0.024]
set exchange_bottom [on_track 3.0 0.012 0.048]
for {set bit 0} {$bit < 24} {incr bit} {
  set y_inward [expr {$exchange_bottom + 2 * $bit * $exchange_pitch}]
  set y_outward [expr {$y_inward + $exchange_pitch}]
  place_pin -pin_name "xt_west_i\[$bit\]" -layer M4 -location [list 0 $y_inward] -pin_size $side_pin -force_to_die_boundary
  place_pin -pin_name "xt_east_o\[$bit\]" -layer M4 -location [list $die_width $y_inward] -pin_size $side_pin -force_to_die_boundary
  place_pin -pin_name "xt_west_o\[$bit\]" -layer M4 -location [list 0 $y_outward] -pin_size $side_pin -force_to_die_boundary
  place_pin -pin_name "xt_east_i\[$bit\]" -layer M4 -location [list $die_width $y_outward] -pin_size $side_pin -force_to_die_boundary
}

# Reset and scan on the west edge below the lowest band
set pin_pitch 0.384
set column_bottom [expr {[[[lindex $rams 0] getBBox] yMin] / 1000.0 - $macro_halo}]
lassign [lindex $plan(bands) 0] table_band_bottom table_band_top
set control_top [place_pin_column [concat rst_core_ni scan_en_i [bus_bits scan_in_i 8] [bus_bits scan_out_o 8]] west 16.0 $pin_pitch]
if {$control_top > $table_band_bottom} {
  error "floorplan: reset and scan pins reach $control_top, into the lowest band at $table_band_bottom"
}

# Table bus and settings on the west edge inside the lowest band, below the SRAM column
set table_pins [concat tbl_valid_i tbl_commit_i [bus_bits tbl_addr_i 5] [bus_bits tbl_data_i 12] tbl_busy_o \
  cfg_stat_en_i [bus_bits cfg_decim_i 8]]
set table_top [place_pin_column $table_pins west [expr {$table_band_bottom + 0.5}] $pin_pitch]
if {$table_top > min($column_bottom, $table_band_top)} {
  error "floorplan: table pins reach $table_top, past the band or the SRAM column at [expr {min($column_bottom, $table_band_top)}]"
}

# Statistics on the west edge inside the middle band, between the two SRAM pairs
lassign [lindex $plan(bands) 1] stat_band_bottom stat_band_top
set gap_bottom [expr {max([[[lindex $rams 1] getBBox] yMax] / 1000.0 + $macro_halo, $stat_band_bottom) + 0.5}]
set gap_top [expr {min([[[lindex $rams 2] getBBox] yMin] / 1000.0 - $macro_halo, $stat_band_top)}]
set stat_top [place_pin_column [concat st_valid_o [bus_bits st_context_o 8] [bus_bits st_error_o 10]] west $gap_bottom $pin_pitch]
if {$stat_top > $gap_top} {
  error "floorplan: statistic pins reach $stat_top, past the band or the SRAM pair at $gap_top"
}

# Beat input and engine status on the south edge, clock in the middle
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk_core -layer M5 -location [list $middle 0] -pin_size [list 0.024 $plan(pin_length)] -force_to_die_boundary
set beat_pins [concat smp_valid_i smp_first_i smp_last_i smp_restart_i smp_drop_i [bus_bits smp_engine_i 3] [bus_bits smp_data_i 32] [bus_bits eng_free_o 4]]
set row_pitch 0.864
set half [expr {[llength $beat_pins] / 2}]
place_pin_row [lrange $beat_pins 0 [expr {$half - 1}]] south [expr {$middle - ($half + 1) * $row_pitch}] $row_pitch
place_pin_row [lrange $beat_pins $half end] south [expr {$middle + 2 * $row_pitch}] $row_pitch

# LLRs on the north edge, above the engines that drive them
set llr_pins {}
for {set engine 0} {$engine < 4} {incr engine} {
  lappend llr_pins "llr_valid_o\[$engine\]" "llr_first_o\[$engine\]" "llr_last_o\[$engine\]" "llr_restart_o\[$engine\]"
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend llr_pins "llr_data_o\[[expr {12 * $engine + $bit}]\]"
  }
}
place_pin_row $llr_pins north [expr {$middle - [llength $llr_pins] / 2 * $row_pitch}] $row_pitch
