#!/usr/bin/env tclsh
# Partition port budgets against flat timing

set root [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "$root/build"}]
set work [expr {[info exists env(FLAT_WORK)] ? $env(FLAT_WORK) : "$build/checks/flat"}]
set modes [expr {[info exists env(BUDGET_MODES)] ? $env(BUDGET_MODES) : "func shift"}]
set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_adapt adapt}
set failures 0

proc finding {text} {
  puts "budgets: $text"
  incr ::failures
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Ports of a partition that a pattern of get_ports names, bus bits by their bus name too
proc match_ports {patterns ports} {
  set found {}
  foreach pattern $patterns {
    foreach port $ports {
      regsub {\[\d+\]$} $port {} bus
      if {[string match $pattern $port] || [string match $pattern $bus]} {
        lappend found $port
      }
    }
  }
  return [lsort -unique $found]
}

# Run a partition SDC with its port commands recorded, in an interpreter of its own
proc read_budgets {sdc ports} {
  set headings {}
  set heading ""
  set previous ""
  set number 0
  foreach line [read_lines $sdc] {
    incr number
    if {[regexp {^#\s*(.+)$} $line -> text] && [string trim $previous] eq ""} {
      set heading $text
    }
    dict set headings $number $heading
    set previous $line
  }

  set sdc_interp [interp create]
  $sdc_interp eval {
    set record {clocks {} uncertainty {} delays {} held {}}
    proc option_value {words name default} {
      set at [lsearch -exact $words $name]
      expr {$at < 0 ? $default : [lindex $words $at+1]}
    }
    proc get_ports {patterns} { list ports $patterns }
    proc get_clocks {names} { list clocks $names }
    proc get_lib_cells {patterns} { list lib_cells $patterns }
    proc all_inputs {} { list ports * }
    proc all_outputs {} { list ports * }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc create_clock {args} {
      global record
      lassign [lindex $args end] kind names
      dict lappend record clocks [list [option_value $args -name ""] [option_value $args -period 0] $names]
    }
    proc set_clock_uncertainty {args} {
      global record
      set side [expr {"-hold" in $args ? "hold" : "setup"}]
      dict set record uncertainty $side [lindex $args end-1]
    }
    proc set_case_analysis {value objects} {
      global record
      dict lappend record held [lindex $objects 1]
    }
    proc port_delay {direction words} {
      global record
      set frame [info frame -2]
      set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
      set side [expr {"-min" in $words ? "min" : "max"}]
      set value [lindex $words end-1]
      lassign [lindex $words end] kind patterns
      if {$kind ne "ports"} { error "a port delay on $kind" }
      dict lappend record delays [list $direction $side $value $patterns $line [option_value $words -clock ""]]
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    foreach name {set_driving_cell set_load set_timing_derate} { proc $name {args} {} }
    rename source tcl_source
    proc source {file} {
      if {$file ne "/opt/signoff/sdc.tcl"} { uplevel #0 [list tcl_source $file] }
    }
  }
  $sdc_interp eval [list tcl_source $sdc]
  set record [$sdc_interp eval {set record}]
  interp delete $sdc_interp

  # Keep the last delay of each kind on a port, as the timer does
  set clocks [dict get $record clocks]
  if {[llength $clocks] != 1} {
    error "$sdc defines [llength $clocks] clocks, one expected"
  }
  lassign [lindex $clocks 0] clock period clock_ports
  set budgets [dict create period $period setup_uncertainty [dict get $record uncertainty setup] \
    hold_uncertainty [dict get $record uncertainty hold] clock_ports [match_ports $clock_ports $ports] \
    held [match_ports [dict get $record held] $ports] ports {}]
  foreach delay [dict get $record delays] {
    lassign $delay direction side value patterns line
    foreach port [match_ports $patterns $ports] {
      dict set budgets ports $port $side $value
      dict set budgets ports $port group "[dict get $headings $line]"
      dict set budgets ports $port direction $direction
    }
  }
  return $budgets
}

# Read the arrivals that the flat timing measured
proc read_pins {file} {
  if {![file readable $file]} {
    error "no measured arrivals in $file: run the flat timing first"
  }
  set lines [read_lines $file]
  if {[lindex $lines 0] ne "instance\tport\tdirection\tmean_clock_ps\tregisters\tarrival_max_ps\tarrival_min_ps\tmeasured_at"} {
    error "unexpected header in $file"
  }
  set pins {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      error "unparsed line in $file: $line"
    }
    lassign $fields instance port direction mean registers late early at
    foreach value [list $mean $late $early] {
      if {$value ne "none" && ![string is double -strict $value]} {
        error "unparsed figure '$value' in $file"
      }
    }
    dict set pins $instance $port [dict create direction $direction mean $mean late $late early $early at $at]
  }
  return $pins
}

# Compare every partition port with its own budget
set rows {}
set level_budgets {}
foreach mode $modes {
  if {[catch {
    set setup_pins [read_pins $work/${mode}_SS/pins.tsv]
    set hold_pins [read_pins $work/${mode}_FF/pins.tsv]
  } message]} {
    finding "$mode: $message"
    continue
  }
  foreach level {lane adapt} {
    set variable [string toupper "BUDGET_${level}_$mode"]
    set sdc [expr {[info exists env($variable)] ? $env($variable) : "$root/constraints/$level/$mode.sdc"}]
    set instance [dict get {lane u_lane0 adapt u_adapt} $level]
    if {![dict exists $setup_pins $instance]} {
      finding "$mode: no measured pins of $instance"
      continue
    }
    puts "budgets: $mode budgets of the $level partition from $sdc"
    if {[catch {read_budgets $sdc [dict keys [dict get $setup_pins $instance]]} budgets]} {
      finding "$mode: cannot read $sdc: $budgets"
      continue
    }
    dict set level_budgets $mode $level $budgets
  }
  foreach {instance level} $partitions {
    if {![dict exists $level_budgets $mode $level] || ![dict exists $setup_pins $instance] || ![dict exists $hold_pins $instance]} {
      finding "$mode: $instance was not measured or has no budgets"
      continue
    }
    set budgets [dict get $level_budgets $mode $level]
    set period [dict get $budgets period]
    dict for {port measured} [dict get $setup_pins $instance] {
      if {$port in [dict get $budgets clock_ports]} continue
      set direction [dict get $measured direction]
      if {![dict exists $budgets ports $port]} {
        if {$port in [dict get $budgets held]} {
          lappend rows [list $mode $instance $port $direction "held by case analysis" setup - - - - held]
          continue
        }
        finding "$mode: $instance/$port has no budget in its partition's constraints"
        continue
      }
      set budget [dict get $budgets ports $port]
      set group "[dict get $budget group] ([expr {$direction eq "input" ? "in" : "out"}])"
      foreach check {setup hold} pins [list $setup_pins $hold_pins] {
        set figures [dict get $pins $instance $port]
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set arrival [dict get $figures [expr {$check eq "setup" ? "late" : "early"}]]
        if {![dict exists $budget $side]} {
          finding "$mode: $instance/$port has no -$side delay in its partition's constraints"
          continue
        }
        set delay [dict get $budget $side]
        if {$arrival eq "none"} {
          set state [expr {[dict get $figures at] eq "-" ? "unloaded" : "constant"}]
          lappend rows [list $mode $instance $port $direction $group $check - - $delay - $state]
          continue
        }
        set counted [expr {$arrival - [dict get $figures mean]}]

        # Inputs use the outside share and outputs the inside share, which holds the clock uncertainty
        if {$direction eq "input"} {
          set used $counted
          set limit $delay
        } elseif {$check eq "setup"} {
          set used [expr {$counted + [dict get $budgets setup_uncertainty]}]
          set limit [expr {$period - $delay}]
        } else {
          set used [expr {$counted - [dict get $budgets hold_uncertainty]}]
          set limit [expr {-$delay}]
        }
        set margin [expr {$check eq "setup" ? $limit - $used : $used - $limit}]
        set state [expr {$margin < 0 ? "over" : "ok"}]
        lappend rows [list $mode $instance $port $direction $group $check \
          [format %.1f $arrival] [format %.1f $used] [format %.1f $limit] [format %.1f $margin] $state]
        if {$margin < 0} {
          finding [format "%s %s: %s/%s uses %.1f ps against a %s budget of %.1f ps" $mode $check $instance $port $used $side $limit]
        }
      }
    }
  }
}

# Write a line per port and check
set tsv [open $work/port_budgets.tsv w]
puts $tsv "mode\tinstance\tport\tdirection\tgroup\tcheck\tarrival_ps\tused_ps\tbudget_ps\tmargin_ps\tstate"
foreach row $rows {
  puts $tsv [join $row \t]
}
close $tsv
puts "budgets: [llength $rows] port lines in $work/port_budgets.tsv"

# Print one table per instance with the worst port of each group
foreach mode $modes {
  foreach {instance level} $partitions {
    set worst {}
    set counts {}
    foreach row $rows {
      lassign $row row_mode row_instance port direction group check arrival used limit margin state
      if {$row_mode ne $mode || $row_instance ne $instance || $state ni {ok over}} continue
      set key [list $group $check]
      dict incr counts $key
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 3]} {
        dict set worst $key [list $port $used $limit $margin]
      }
    }
    if {![dict size $worst]} continue
    puts ""
    puts "$instance, $mode mode (ps; setup at SS against the maximum, hold at FF against the minimum)"
    puts [format "  %-34s %-5s %5s  %-26s %7s %7s %7s" group check ports "worst port" used budget margin]
    foreach key [lsort -index 1 -decreasing [lsort -index 0 [dict keys $worst]]] {
      lassign [dict get $worst $key] port used limit margin
      puts [format "  %-34s %-5s %5d  %-26s %7.1f %7.1f %7.1f" [lindex $key 0] [lindex $key 1] [dict get $counts $key] $port $used $limit $margin]
    }
  }
}
puts ""

if {$failures > 0} {
  puts "CHECK PORT BUDGETS: FAIL ($failures findings)"
  exit 1
}
puts "CHECK PORT BUDGETS: PASS"
