# ============================================================================
# floorplan.tcl: outline, RAM placement and pins of aoraki_lu
# ============================================================================

source flow/setup.tcl
open_stage 1_synth.v

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Cell area once the flops are scan flops
# ----------------------------------------------------------------------------
# Each DFFHQN is costed as its SDFH twin of the same drive, since the core
# is sized for the scan netlist.
set cell_area 0.0
set scan_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    incr flops
  }
  set scan_area [expr {$scan_area + $area}]
}
puts [format "floorplan: %d flops, cell area %.1f um2, %.1f um2 with scan flops" $flops $cell_area $scan_area]

# ----------------------------------------------------------------------------
# RAMs by master, bank from the instance name
# ----------------------------------------------------------------------------
set panel_master  [$db findMaster fakeram_256x128]
set column_master [$db findMaster fakeregfile_64x64]
set rams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ne $panel_master && $master ne $column_master} {
    continue
  }
  if {![regexp {bank[^/]*?\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  dict set rams [$master getName] $bank $inst
}
foreach master [list $panel_master $column_master] {
  if {[lsort -integer [dict keys [dict get $rams [$master getName]]]] ne {0 1 2 3}} {
    error "floorplan: expected banks 0 to 3 of [$master getName]"
  }
}

set halo       2.0
set site_width 0.054
set row_height 0.270
set panel_width   [expr {[$panel_master getWidth] / 1e3}]
set panel_height  [expr {[$panel_master getHeight] / 1e3}]
set column_width  [expr {[$column_master getWidth] / 1e3}]
set column_height [expr {[$column_master getHeight] / 1e3}]

# Four bank stripes west to east. In each, the panel RAM is flush with the
# north edge at the stripe's east side, pins west, and the column RAM is flush
# with the south edge at the stripe's west side, mirrored so its pins face
# east. Positions snap to the site grid in x and to the M4 pitch in y, which
# keeps the RAM pins on M4 tracks, so a RAM may sit up to 0.05 um off the
# core edge it is flush with.
proc ram_boxes {width height} {
  global rams site_width panel_width panel_height margin
  set stripe [expr {$width / 4.0}]
  set boxes {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$margin + floor((($bank + 1) * $stripe - $panel_width) / $site_width + 1e-6) * $site_width}]
    set y [expr {floor(($margin + $height - $panel_height) / 0.048 + 1e-6) * 0.048}]
    lappend boxes [list [dict get $rams fakeram_256x128 $bank] R0 $x $y]
    set x [expr {$margin + round($bank * $stripe / $site_width) * $site_width}]
    set y [expr {ceil($margin / 0.048 - 1e-6) * 0.048}]
    lappend boxes [list [dict get $rams fakeregfile_64x64 $bank] MY $x $y]
  }
  return $boxes
}

# Core area taken by the RAMs and their halos
proc blocked_area {width height} {
  global halo margin
  set area 0.0
  foreach box [ram_boxes $width $height] {
    lassign $box inst orient x y
    set master [$inst getMaster]
    set x0 [expr {max($margin, $x - $halo)}]
    set y0 [expr {max($margin, $y - $halo)}]
    set x1 [expr {min($margin + $width,  $x + [$master getWidth] / 1e3 + $halo)}]
    set y1 [expr {min($margin + $height, $y + [$master getHeight] / 1e3 + $halo)}]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Core size: 56% of the free area, outline 1.4:1
# ----------------------------------------------------------------------------
# The core sits two rows inside the outline, so that the rails on its edges
# keep their vias. Whole rows in y and whole sites in each stripe in x.
set utilization 0.56
set aspect      1.4
set margin      0.54
set width  180.0
set height 129.0
puts [format "floorplan: plan core %.1f x %.1f um, free %.1f um2" $width $height \
  [expr {$width * $height - [blocked_area $width $height]}]]
for {set pass 0} {$pass < 20} {incr pass} {
  set needed [expr {$scan_area / $utilization + [blocked_area $width $height]}]
  set height [expr {sqrt($height * $needed / $width)}]
  set width  [expr {$aspect * ($height + 2 * $margin) - 2 * $margin}]
}
set height [expr {round($height / $row_height) * $row_height}]
set width  [expr {round(($aspect * ($height + 2 * $margin) - 2 * $margin) / (4 * $site_width)) * 4 * $site_width}]
set free   [expr {$width * $height - [blocked_area $width $height]}]
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "floorplan: derived core %.3f x %.3f um, outline %.3f x %.3f um (%.3f:1)" \
  $width $height $die_width $die_height [expr {$die_width / $die_height}]]

# The outline was fixed at RTL freeze with the core that the loop above
# derived then (8,191 um2 of scan-inserted cells). Later netlists keep it,
# and the derived size is only printed beside it.
set frozen_width  179.496
set frozen_height 127.980
if {abs($width - $frozen_width) > 1e-6 || abs($height - $frozen_height) > 1e-6} {
  puts [format "floorplan: the netlist would now give a core of %.3f x %.3f um; the frozen one is kept" $width $height]
}
set width      $frozen_width
set height     $frozen_height
set free       [expr {$width * $height - [blocked_area $width $height]}]
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "floorplan: frozen core %.3f x %.3f um, outline %.3f x %.3f um (%.3f:1), die %.1f um2" \
  $width $height $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts [format "floorplan: free %.1f um2, utilization %.1f%% with scan flops" $free [expr {100.0 * $scan_area / $free}]]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# RAMs
# ----------------------------------------------------------------------------
foreach box [ram_boxes $width $height] {
  lassign $box inst orient x y
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
  set bounds [$inst getBBox]
  puts [format "floorplan: %-28s %-18s %s  %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [expr {[$bounds xMin] / 1e3}] \
    [expr {[$bounds yMin] / 1e3}] [expr {[$bounds xMax] / 1e3}] [expr {[$bounds yMax] / 1e3}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin is fixed where release 1.0 has it, since the tile's wiring
# is fixed at release. The file is generated from that release's LEF view.
set pin_file flow/pins.tsv
set stream [open $pin_file]
set pins [dict create]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "port\t*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "floorplan: $pin_file: unreadable line '$line'"
  }
  lassign $fields port layer edge x y width height
  if {[dict exists $pins $port]} {
    error "floorplan: $pin_file: $port twice"
  }
  dict set pins $port [list $layer $x $y $width $height]
}
close $stream

# Netlist ports and file must name the same pins
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach port $ports {
  if {![dict exists $pins $port]} {
    lappend missing $port
  }
}
set extra {}
foreach port [dict keys $pins] {
  if {$port ni $ports} {
    lappend extra $port
  }
}
if {[llength $missing] || [llength $extra]} {
  error "floorplan: $pin_file and the netlist differ: [llength $missing] ports missing from the file\
    ([join [lrange $missing 0 5] {, }]), [llength $extra] not in the netlist ([join [lrange $extra 0 5] {, }])"
}

# The location is the shape's centre
dict for {port shape} $pins {
  lassign $shape layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "floorplan: [dict size $pins] pins from $pin_file"

# ----------------------------------------------------------------------------
# Tie cells and first timing repair
# ----------------------------------------------------------------------------
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap" -verbose

report_stage 2_1_floorplan
close_stage 2_1_floorplan.odb
