# Lane partition settings

# Libraries
set top mlsd_lane
set corner SS
set vt_list {LVT RVT SLVT}
set macro_views [list fakeram7_128x64 [dict create \
  lef $platform/lef/fakeram7_128x64.lef \
  lib $platform/lib/NLDM/fakeram7_128x64.lib]]

# Cells kept out of repair, as in synthesis
set dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Floorplan, derived for 62% in the implementation notes
set die_width 82.512
set macro_halo 2.0
set south_band 30.0
set tap_distance 25

# Power grid
set strap_pitch 5.4
set grid_script $flow_dir/common/partition_grid.tcl

# Scan: eight chains on the core clock
set scan_enable scan_en_i
set scan_exclude {}
set scan_order columns
set scan_chains {}
for {set k 0} {$k < 8} {incr k} {
  lappend scan_chains [list "scan_in_i\[$k\]" "scan_out_o\[$k\]" clk_core]
}

# Placement: routing up to M6, with the bands kept free
set signal_layers M2-M6
set clock_layers M4-M6
set partition_bands 1
set place_density 0.70

# Regions of the use report: the south band and each engine's quadrant above it
set band_top [expr {$plan(partition_margin) + $south_band}]
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {($band_top + $plan(partition_height) - $plan(partition_margin)) / 2.0}]
set regions [list \
  south_band [list 0 0 $die_width $band_top] \
  engine_0 [list 0 $band_top $middle_x $middle_y] \
  engine_1 [list 0 $middle_y $middle_x $plan(partition_height)] \
  engine_2 [list $middle_x $band_top $die_width $middle_y] \
  engine_3 [list $middle_x $middle_y $die_width $plan(partition_height)]]

# Clock tree, repaired at both corners
set clock_corners {SS FF}

# Routing: M2 to M6, the bands kept free; fill with plain fillers of each flavor, which add no metal above the rails
set route_adjustment 0.25
set route_layer_adjustments {}
set route_setup_margin 10
set route_hold_margin 10
set routed_setup_margin 5
set routed_hold_margin 10
set route_seed 1
# The 1.10 GHz grade's lane ran a pin's net 0.8 um along the pin's layer, which its abstract merged into an
# obstruction beside the pin; keep 1.2 um behind each south and north pin clear there
set pin_column_depth [expr {$grade eq "g110" ? 1.2 : 0.0}]
set fill_cells {}
foreach vt $vt_list {
  set tag [string range $vt 0 end-2]
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
