# Slice top settings

# Libraries; the partitions enter as their abstract and one timing view a corner, from the folder that
# LANE_VIEW_DIR or ADAPT_VIEW_DIR names in a later release's stages. LANE_LEF and ADAPT_LEF name an abstract
# that also holds the partition's own cuts at its pins, so that the router keeps its cuts clear of them.
set top mlsd_slice
set corner SS
set vt_list {LVT RVT SLVT}
set macro_views {}
foreach {module partition variable lef_variable} {
  mlsd_lane lane LANE_VIEW_DIR LANE_LEF
  mlsd_adapt adapt ADAPT_VIEW_DIR ADAPT_LEF
} {
  set view_dir $root_dir/build/$partition
  if {[info exists ::env($variable)]} {
    set view_dir [file normalize $::env($variable)]
  }
  set lef $view_dir/$partition.lef
  if {[info exists ::env($lef_variable)]} {
    set lef [file normalize $::env($lef_variable)]
  }
  lappend macro_views $module [dict create lef $lef lib $view_dir/${partition}_CORNER.lib]
}

# Cells kept out of repair, as in synthesis
set dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Floorplan: a 5:2 die, derived in the implementation notes
set die_height $plan(slice_height)
set die_width $plan(slice_width)
set core_margin $plan(slice_margin)
set macro_halo 0.54
set tap_distance 25

# Power grid
set strap_pitch 5.4
set grid_script $flow_dir/slice/grid.tcl

# Scan: three chains on the core clock and one on the fabric clock; synchronizer first stages stay off them
set scan_enable scan_en_i
set scan_exclude {*.stage1_q*}
set scan_order loops
set scan_chains {}
foreach {k clock} {36 clk_core 37 clk_core 38 clk_core 39 clk_fabric} {
  lappend scan_chains [list "scan_in_i\[$k\]" "scan_out_o\[$k\]" $clock]
}

# Placement: M7 over the partitions, M6 only in their bands
set signal_layers M2-M7
set clock_layers M4-M7
set partition_bands 0
set place_density 0.50

# The 1.10 GHz grade's placer took the merge's lockstep registers 30 um down the channel between lanes 0 and 1,
# toward the register file, and 38 um from the nearest spare group. The grade moves them back to the north strip
# at the centre channel, where the strobes that they compare leave the slice, after global placement.
set north_strip_registers [expr {$grade eq "g110" ? {^u_llr_merge\.(mismatch_q|lane_error_q|lockstep_error_q)} : ""}]

# The tops of releases 1.3.1 and 1.4.1 first left the merge's lockstep registers, the reset registers and the
# register file's lockstep bits in the channels, up to 61 um from a spare group, where the plan puts none. After
# global placement they move each top register outside the column and the strips that lies more than the plan's
# distance less this margin from every grid target of the groups onto the nearest target.
set spare_reach_margin [expr {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ? 7.0 : ""}]

# Setup repair took the port buffer off smp_valid_i (1.05 GHz) and off rst_core_ni (1.10 GHz) in the tops of
# releases 1.3.1 and 1.4.1, which left the port on logic. They keep every port buffer through repair.
set keep_port_buffers [expr {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)}]

# Clock trees, repaired at both corners. In the 1.10 GHz grade the tree left the top's own registers 12.2 ps
# ahead of lane 0's and 3.1 ps ahead of lane 2's at FF, over the 12 ps that hold across the levels allows there.
# Built 6 ps later at SS, about 4 ps at FF, they sit inside the lanes' own spread of 9.1 ps.
set clock_corners {SS FF}
set top_register_latency [expr {$grade eq "g110" ? 6 : 0}]

# Routing: M2 to M7, over the partitions only M7 and the M6 bands; fill with plain fillers of each flavor
set route_adjustment 0.25
set route_layer_adjustments {}
set route_setup_margin 10
set route_hold_margin 10
set routed_setup_margin 5
set routed_hold_margin 8
set route_seed 1
set fill_cells {}
foreach vt $vt_list {
  set tag [string range $vt 0 end-2]
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
