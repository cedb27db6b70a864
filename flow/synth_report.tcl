# ============================================================================
# synth_report.tcl: cell counts of the netlist by module instance
# ============================================================================

source flow/setup.tcl
open_stage 1_synth.v

# Module of each kept instance, from the netlist's uniquified module names
set modules [dict create top aoraki_lu]
set stream [open $flow_dir/1_synth.v]
while {[gets $stream line] >= 0} {
  if {[regexp {^module \\([A-Za-z0-9_]+)\$aoraki_lu\.(\S+) } $line -> module path]} {
    dict set modules $path $module
  }
}
close $stream

# Cells and area of every instance, its submodules included
set counts [dict create]
set areas  [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area  [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set parts [split [string map {\\ {}} [$inst getName]] /]
  set paths [list top]
  for {set level 1} {$level < [llength $parts]} {incr level} {
    lappend paths [join [lrange $parts 0 $level-1] /]
  }
  foreach path $paths {
    dict incr counts $path
    dict set areas $path [expr {([dict exists $areas $path] ? [dict get $areas $path] : 0.0) + $area}]
  }
}

set report $flow_dir/reports/1_synth.cells.rpt
set stream [open $report w]
puts $stream [format "%-44s %-16s %8s %9s" instance module cells "area um2"]
foreach path [concat top [lsort -dictionary [dict keys [dict remove $counts top]]]] {
  set key [string map {/ .} $path]
  set module [expr {[dict exists $modules $key] ? [dict get $modules $key] : "aoraki_lu"}]
  if {$module eq "lu_clock_gate"} {
    continue
  }
  set indent [string repeat "  " [expr {$path eq "top" ? 0 : [llength [split $path /]]}]]
  puts $stream [format "%-44s %-16s %8d %9.1f" $indent$path $module \
    [dict get $counts $path] [dict get $areas $path]]
}
close $stream

puts "cells [dict get $counts top], area [format %.1f [dict get $areas top]] um2, LANES $::env(FLOW_LANES), $report"
report_stage 1_synth
