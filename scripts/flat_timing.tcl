# Flat timing of the slice

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build"}]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set out $::env(FLAT_OUT)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/constraints/slice/$mode.sdc"}]
set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_adapt adapt}
set srams {fakeram7_128x64 fakeram_256x64}
file mkdir $out
set started [clock seconds]
fconfigure stdout -buffering line

proc progress {text} {
  puts [format "flat %s %s: %4d s  %s" $::mode $::corner [expr {[clock seconds] - $::started}] $text]
}

# Check that every input is there
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach sram $srams {
  lappend libraries $platform/lib/NLDM/$sram.lib
}
set folders [dict create]
foreach level {lane adapt slice} {
  set variable [string toupper $level]_DIR
  dict set folders $level [expr {[info exists ::env($variable)] ? $::env($variable) : $level}]
}
set netlists [lmap level {lane adapt slice} {string cat $build/[dict get $folders $level]/final.v}]
set parasitics [list {} $build/[dict get $folders slice]/final.spef]
foreach {instance level} $partitions {
  lappend parasitics $instance $build/[dict get $folders $level]/final.spef
}
foreach file [concat $libraries $netlists [dict values $parasitics] [list $sdc]] {
  if {![file readable $file]} {
    error "flat: missing input $file"
  }
}

# Read the cells, the SRAMs' typical view and the three levels' netlists
progress "reading [llength $libraries] Liberty files at $corner"
foreach library $libraries {
  read_liberty $library
}
progress "reading [join $netlists {, }]"
foreach netlist $netlists {
  read_verilog $netlist
}
link_design mlsd_slice
foreach {instance level} $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    error "flat: the slice netlist has no instance $instance"
  }
}

# Annotate the top's and each partition instance's extracted parasitics
dict for {instance spef} $parasitics {
  progress "reading [expr {$instance eq {} ? {the top's parasitics} : "parasitics of $instance"}] from $spef"
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Read the slice constraints behind the built tree
progress "reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Hold the scan enable at each scan flop rather than at the port while shifting. A clock gate whose test enable
# is held at 1 passes no rising edge in this timer, which would leave every gated register untimed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en_i]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  progress "scan enable held at [llength $scan_flops] scan flops, clock gates left free"
}

# Derate the SRAMs' cell delays by 10%, because their Liberty is a typical view only
foreach sram $srams {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# Time the design
progress "timing [llength [get_cells -hierarchical *]] instances"
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set total_setup [sta::total_negative_slack -max]
progress [format "worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]

# Count drivers whose loaded net has no parasitics; drivers of a net without loads need none
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set listed 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set listed $count
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "flat: the annotation report names an unknown pin: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  } else {
    error "flat: unparsed line of the annotation report: $line"
  }
}
set drivers [llength [get_pins -hierarchical -filter "direction == output" *]]
progress "$listed drivers without parasitics, [llength $unannotated] of them with loads, of $drivers drivers"

# Keep the worst paths
set paths_format {-format full_clock_expanded -fields {cap slew fanout} -digits 1}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$paths_format > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 {*}$paths_format > $out/hold_paths.rpt
check_setup -verbose > $out/check_setup.rpt

# Count unconstrained endpoints, leaving out the first stage of the reset synchronizer, which samples rst_core_ni,
# and the clock gates' test enables, which are static while shifting
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $text \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set gate_enable [expr {[string match */SE $name] && [string match ICG* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]}]
    if {![string match *u_reset_sync.u_sync.stage1_q* $name] && !$gate_enable} {
      lappend unconstrained $name
    }
  } else {
    error "flat: unparsed line of the unconstrained endpoints: $line"
  }
}
progress "[llength $unconstrained] unconstrained endpoints besides the reset synchronizer"

# Count register clock pins that no clock reaches, leaving out the spare flip-flops, whose clock pins are tied low
# by design so that they never toggle; make check-spares holds every spare to that
with_output_to_variable text {check_setup -verbose -no_clock}
set unclocked {}
set spare_clocks 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    if {[regexp {(^|/)spare_g\d+_dff_\d+/CLK$} $name]} {
      incr spare_clocks
    } else {
      lappend unclocked $name
    }
  } else {
    error "flat: unparsed line of the unclocked register pins: $line"
  }
}
progress "[llength $unclocked] unclocked register pins besides $spare_clocks of spare flip-flops"

# Write one slack line for each scope, check and side
set results [open $out/slack.tsv w]
puts $results "scope\tcheck\tside\tslack_ps\tstartpoint\tendpoint"
proc write_path {scope check side paths} {
  if {[llength $paths] == 0} {
    puts $::results "$scope\t$check\t$side\tnone\t-\t-"
    return
  }
  set path [lindex [lsort -real -index 0 [lmap end $paths {list [get_property $end slack] $end}]] 0 1]
  puts $::results [format "%s\t%s\t%s\t%.1f\t%s\t%s" $scope $check $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach check {setup hold} delay {max min} worst [list $worst_setup $worst_hold] {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  write_path total $check any $paths
  set found [tcl::mathfunc::min {*}[lmap end $paths {get_property $end slack}]]
  if {abs($found - $worst) > 0.05} {
    error "flat: the worst $check path has $found ps, the timer's worst slack is $worst ps"
  }
}
foreach {instance level} $partitions {
  progress "paths ending or starting in $instance"
  set cells [get_cells $instance/*]
  foreach check {setup hold} delay {max min} {
    write_path $instance $check ending [find_timing_paths -path_delay $delay -to $cells -group_path_count 1]
    write_path $instance $check starting [find_timing_paths -path_delay $delay -from $cells -group_path_count 1]
  }
  foreach check {setup hold} delay {max min} {
    report_checks -path_delay $delay -to $cells -group_path_count 1 {*}$paths_format > $out/${check}_$instance.rpt
    report_checks -path_delay $delay -from $cells -group_path_count 1 {*}$paths_format >> $out/${check}_$instance.rpt
  }
}
puts $results [format "annotation\tdrivers\t-\t%d\t-\t-" $drivers]
puts $results [format "annotation\tunannotated\t-\t%d\t%s\t-" [llength $unannotated] [join [lrange $unannotated 0 4] ,]]
puts $results [format "annotation\tunconstrained\t-\t%d\t%s\t-" [llength $unconstrained] [join [lrange $unconstrained 0 4] ,]]
puts $results [format "annotation\tunclocked\t-\t%d\t%s\t-" [llength $unclocked] [join [lrange $unclocked 0 4] ,]]
puts $results [format "total\tsetup_tns\t-\t%.1f\t-\t-" $total_setup]
close $results

# Measure the arrival at every partition pin, counted later against the partition's own budgets
progress "arrivals at the partition pins"
set clock_pins [all_registers -clock_pins -edge_triggered -rise_clock clk_core]
set pins [open $out/pins.tsv w]
puts $pins "instance\tport\tdirection\tmean_clock_ps\tregisters\tarrival_max_ps\tarrival_min_ps\tmeasured_at"
foreach {instance level} $partitions {

  # Take the mean clock arrival at the instance's registers, midway between early and late
  set sum 0.0
  set count 0
  foreach clock_pin $clock_pins {
    if {![string match $instance/* [get_full_name $clock_pin]]} continue
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "flat: no clocked register in $instance"
  }
  set mean [expr {$sum / $count}]

  # Take inputs at their loads inside the instance and outputs at their driver inside it
  foreach port [get_pins $instance/*] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set inside [get_nets -quiet $name]
    if {$inside eq ""} {
      error "flat: no net inside $instance for its pin $name"
    }
    set want [expr {$direction eq "input" ? "input" : "output"}]
    set leaves {}
    foreach pin [get_pins -of_objects $inside] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $want} {
        lappend leaves $pin
      }
    }
    set late -INF
    set early INF
    foreach pin $leaves {
      foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6 && ($late eq "-INF" || $value > $late)} {
          set late $value
        }
        set value [get_property $pin arrival_min_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6 && ($early eq "INF" || $value < $early)} {
          set early $value
        }
      }
    }
    set at [expr {[llength $leaves] ? [get_full_name [lindex $leaves 0]] : "-"}]
    puts $pins [format "%s\t%s\t%s\t%.1f\t%d\t%s\t%s\t%s" $instance [string range $name [string length $instance/] end] \
      $direction $mean $count [expr {$late eq "-INF" ? "none" : [format %.1f $late]}] \
      [expr {$early eq "INF" ? "none" : [format %.1f $early]}] $at]
  }
  progress [format "%s: mean clock arrival %.1f ps over %d registers" $instance $mean $count]
}
close $pins

# Measure each clock's arrival at the registers of the top and of every partition instance. A register's
# arrival is taken midway between early and late, as the port budgets take it. Clock gates are part of
# the tree, not sinks, and SRAM clock pins form groups of their own.
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "clock\tgroup\tkind\tregisters\tno_arrival\tarrival_min_ps\tarrival_mean_ps\tarrival_max_ps\tearliest\tlatest"
foreach clock {clk_core clk_fabric} {
  if {[get_clocks -quiet $clock] eq ""} {
    progress "$clock: no such clock"
    continue
  }
  set found [dict create]
  set missing [dict create]
  foreach clock_pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set name [get_full_name $clock_pin]
    set cell [get_property [get_cells -of_objects $clock_pin] ref_name]
    if {[string match ICG* $cell]} continue
    set group [lindex [split $name /] 0]
    if {![dict exists $partitions $group]} {
      set group top
    }
    set kind [expr {$cell in $srams ? "sram" : "flop"}]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      dict lappend missing $group,$kind $name
      dict lappend found $group,$kind
    } else {
      dict lappend found $group,$kind [list [expr {($early + $late) / 2.0}] $name]
    }
  }
  foreach key [lsort [dict keys $found]] {
    lassign [split $key ,] group kind
    set unreached [expr {[dict exists $missing $key] ? [llength [dict get $missing $key]] : 0}]
    set sorted [lsort -real -index 0 [dict get $found $key]]
    if {[llength $sorted] == 0} {
      puts $arrivals [format "%s\t%s\t%s\t0\t%d\tnone\tnone\tnone\t%s\t-" $clock $group $kind $unreached \
        [lindex [dict get $missing $key] 0]]
      progress "$clock: $group ${kind}s have no arrival at $unreached clock pins"
      continue
    }
    set sum 0.0
    foreach entry $sorted {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    lassign [lindex $sorted 0] least earliest
    lassign [lindex $sorted end] greatest latest
    set mean [expr {$sum / [llength $sorted]}]
    puts $arrivals [format "%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%s\t%s" $clock $group $kind [llength $sorted] $unreached \
      $least $mean $greatest $earliest $latest]
    progress [format "%s: %s %d %ss from %.1f to %.1f ps, mean %.1f ps%s" $clock $group [llength $sorted] $kind \
      $least $greatest $mean [expr {$unreached ? ", $unreached without arrival" : ""}]]
  }
}
close $arrivals
progress "done"
