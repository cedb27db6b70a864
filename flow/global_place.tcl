# ============================================================================
# global_place.tcl: timing-driven global placement and density map
# ============================================================================

source flow/setup.tcl
open_stage 3_1_regions.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Synthesis buffers go, since timing-driven placement buffers anew, and every
# port gets its own buffer.
remove_buffers
buffer_ports

global_placement -timing_driven -density 0.75 -pad_left 0 -pad_right 0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Density per bank stripe
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set stripe [expr {([$core xMax] - [$core xMin]) / 4.0}]
for {set bank 0} {$bank < 4} {incr bank} {
  set cells($bank) 0.0
  set rows($bank)  0.0
}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  for {set bank 0} {$bank < 4} {incr bank} {
    set x0 [expr {[$core xMin] + $bank * $stripe}]
    set width [expr {min($x0 + $stripe, [$bounds xMax]) - max($x0, [$bounds xMin])}]
    if {$width > 0} {
      set rows($bank) [expr {$rows($bank) + $width * [$bounds dy] / double($units * $units)}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set bounds [$inst getBBox]
  set center [expr {([$bounds xMin] + [$bounds xMax]) / 2.0}]
  set bank [expr {min(3, max(0, int(($center - [$core xMin]) / $stripe)))}]
  set cells($bank) [expr {$cells($bank) + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set stream [open $flow_dir/reports/3_2_global_place.density.rpt w]
puts $stream [format "%-8s %10s %10s %8s" stripe "cell um2" "free um2" density]
for {set bank 0} {$bank < 4} {incr bank} {
  set line [format "%-8s %10.1f %10.1f %7.1f%%" $bank $cells($bank) $rows($bank) [expr {100.0 * $cells($bank) / $rows($bank)}]]
  puts $stream $line
  puts "density: $line"
}
close $stream
save_picture $flow_dir/reports/3_2_global_place.png

report_stage 3_2_global_place
close_stage 3_2_global_place.odb
