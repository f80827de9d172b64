# Synthesis of one level

set top       $::env(SYNTH_TOP)
set file_list $::env(SYNTH_FILE_LIST)
set sdc_file  $::env(SYNTH_SDC)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
set platform  $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner cells, every threshold of the mix
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# Read the macros last
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Bar scan flops, which the flow swaps in after the floorplan, flops without a scan twin, flops with an
# asynchronous set or reset, latches, clock gates the RTL does not name, and the weakest cells
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Keep every register of the source from the start
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the level's sources
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Constrain; the port budgets source the sign-off procedures from their own folder, and the core period
# of the speed grade from the constraints' folder, read from the project's root
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc_file

# Build and write
synthesize -effort $::env(SYNTH_EFFORT)
file mkdir $reports
report_results > $reports/results.rpt
foreach line [split [read [open $reports/results.rpt]] "\n"] {
  if {[regexp {^(cells|registers|area|worst slack) } $line]} {
    puts "synth: $line"
  }
}
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/checks.rpt
write_netlist $netlist
