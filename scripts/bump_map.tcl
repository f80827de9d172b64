# Bump map of the slice as sign-off power sources
#   tclsh scripts/bump_map.tcl signoff/slice.toml

source [file join [file dirname [info script]] .. flow common plan.tcl]
set toml [lindex $argv 0]

# Bump positions of one net along an edge: VDD from the mesh offset, VSS half a bump pitch further
proc rails {net extent} {
  global plan
  set first [expr {$plan(slice_margin) + $plan(mesh_offset) + ($net eq "VSS" ? $plan(bump_pitch) / 2.0 : 0.0)}]
  set positions {}
  for {set at $first} {$at + $plan(bump_pad) / 2.0 <= $extent} {set at [expr {$at + $plan(bump_pitch)}]} {
    lappend positions $at
  }
  return $positions
}

# Place a bump at each crossing of the net's M8 and M9 rails whose pad lies on the die, fed along the M9 strap
set lines [list "# Supply bumps over the slice, written by scripts/bump_map.tcl from the plan: each rail every" \
  "# $plan(bump_pitch) um, with feed points every $plan(bump_feed_step) um along the M9 strap under each $plan(bump_pad) um pad" \
  {[power]}]
foreach net {VDD VSS} {
  set points {}
  set bumps 0
  foreach x [rails $net $plan(slice_width)] {
    foreach y [rails $net $plan(slice_height)] {
      incr bumps
      set count [expr {int(round($plan(bump_pad) / $plan(bump_feed_step)))}]
      for {set k 0} {$k < $count} {incr k} {
        set feed [expr {$y - $plan(bump_pad) / 2.0 + ($k + 0.5) * $plan(bump_feed_step)}]
        lappend points [format {["M9", %.3f, %.3f]} $x $feed]
      }
    }
  }
  lappend lines "sources.$net = \["
  foreach point $points {
    lappend lines "  $point,"
  }
  lappend lines "\]"
  puts "bump_map: $net $bumps bumps, [llength $points] feed points"
}

# Replace the power table of the configuration, or add it ahead of the simulation table
set channel [open $toml]
set old [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set header [lsearch -exact $old {[power]}]
if {$header >= 0} {
  set start $header
  while {$start > 0 && [string match "#*" [lindex $old [expr {$start - 1}]]]} {
    incr start -1
  }
  set end [expr {$header + 1}]
  while {$end < [llength $old] && ![string match {\[*} [lindex $old $end]]} {
    incr end
  }
  while {$end > $header + 1 && ([string match "#*" [lindex $old [expr {$end - 1}]]] || [lindex $old [expr {$end - 1}]] eq "")} {
    incr end -1
  }
  set new [concat [lrange $old 0 [expr {$start - 1}]] $lines [lrange $old $end end]]
} else {
  set at [lsearch -exact $old {[sim]}]
  if {$at < 0} {
    error "bump_map: $toml has neither a power nor a sim table"
  }
  set new [concat [lrange $old 0 [expr {$at - 1}]] $lines [list ""] [lrange $old $at end]]
}
set channel [open $toml w]
puts $channel [join $new "\n"]
close $channel
puts "bump_map: wrote $toml"
