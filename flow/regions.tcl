# ============================================================================
# regions.tcl: a placement region for each lane between its RAMs
# ============================================================================

source flow/setup.tcl
open_stage 2_4_pdn.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Lane members
# ----------------------------------------------------------------------------
# A lane is its lu_lane instance with everything below it, and any FMA or
# pivot scan outside a lane, by the index of its instance. Module names come
# from the netlist, where each kept module is named after its instance.
set lane_roots [dict create]
set stream [open $flow_dir/1_synth.v]
while {[gets $stream line] >= 0} {
  if {[regexp {^module \\(lu_lane|lu_fma|lu_pivot_scan)\$aoraki_lu\.(\S+) } $line -> module path]
      && [regexp {\[(\d+)\][^\[]*$} $path -> lane]} {
    dict set lane_roots $path $lane
  }
}
close $stream

set lanes [lsort -integer -unique [dict values $lane_roots]]
if {[llength $lanes] ni {2 4}} {
  error "regions: found lanes {$lanes} in the netlist, expected 2 or 4"
}

set members [dict create]
foreach lane $lanes {
  dict set members $lane {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {} / .} [$inst getName]]
  foreach {root lane} $lane_roots {
    if {[string first $root. $name] == 0} {
      dict lappend members $lane $inst
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------
# The global placer treats a region as its bounding box and sees no macro
# inside it, so each lane gets one rectangle clear of the RAMs: the part of
# its bank stripe west of the panel RAM and north of the column RAM, halos
# left out. The ingress, shared units and egress take the strip below the
# panel RAMs.
set halo 2.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set stripe  [expr {($core_x1 - $core_x0) / 4.0}]

set rams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeram_256x128 fakeregfile_64x64}
      && [regexp {bank[^/]*?\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    set bounds [$inst getBBox]
    dict set rams $master $bank [lmap value [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] \
      {expr {$value / double($units)}}]
  }
}

proc lane_box {bank} {
  global rams halo stripe core_x0 core_y1
  lassign [dict get $rams fakeregfile_64x64 $bank] - - - column_y1
  lassign [dict get $rams fakeram_256x128 $bank]   panel_x0 - - -
  return [list [expr {$core_x0 + $bank * $stripe}] [expr {$column_y1 + $halo}] [expr {$panel_x0 - $halo}] $core_y1]
}

# Placeable area of a box: the rows in it
proc free_area {box} {
  global block units
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set width  [expr {min($x1, [$bounds xMax] / double($units)) - max($x0, [$bounds xMin] / double($units))}]
    set height [expr {min($y1, [$bounds yMax] / double($units)) - max($y0, [$bounds yMin] / double($units))}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Exclusive regions: cells of other units stay out. Lane L serves bank L.
# At two lanes a lane serves banks L and L+2, which lie apart, and no region
# is drawn for that arrangement.
if {[llength $lanes] != 4} {
  error "regions: [llength $lanes] lanes; regions are laid out for one lane per bank stripe"
}
set lane_area  0.0
set lane_free  0.0
puts [format "regions: %-6s %-30s %8s %10s %10s %6s" lane box cells "cell um2" "free um2" util]
foreach lane $lanes {
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region lane$lane]
  set box [lane_box $lane]
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set free [free_area $box]
  set area 0.0
  foreach inst [dict get $members $lane] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
  puts [format "regions: %-6s %-30s %8d %10.1f %10.1f %5.1f%%" $lane [lmap value $box {format %.2f $value}] \
    [llength [dict get $members $lane]] $area $free [expr {100.0 * $area / $free}]]
  set lane_area [expr {$lane_area + $area}]
  set lane_free [expr {$lane_free + $free}]
}

lassign [cell_mix] - total_area
set rest_free [expr {[free_area [list $core_x0 $core_y0 $core_x1 $core_y1]] - $lane_free}]
puts [format "regions: %-6s %-30s %8s %10.1f %10.1f %5.1f%%" rest - - [expr {$total_area - $lane_area}] \
  $rest_free [expr {100.0 * ($total_area - $lane_area) / $rest_free}]]

report_stage 3_1_regions
close_stage 3_1_regions.odb
