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
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}

proc edge_of {bank master} {
  global rams
  set bounds [[dict get $rams $master $bank] getBBox]
  return [lmap value [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] {expr {$value / 1e3}}]
}

# Stream in on the west edge above C0
lassign [edge_of 0 fakeregfile_64x64] - - - c0_top
set_io_pin_constraint -pin_names [port_names in_*] \
  -region left:[expr {$c0_top + $halo}]-$die_height

# Stream out and status on the east edge below P3
lassign [edge_of 3 fakeram_256x128] - p3_bottom - -
set_io_pin_constraint -pin_names [concat [port_names out_*] [port_names status_*]] \
  -region right:0-[expr {$p3_bottom - $halo}]

# Clock near x = 80 um on the south edge, on an M5 track and clear of C2
lassign [edge_of 1 fakeregfile_64x64] - - c1_east -
lassign [edge_of 2 fakeregfile_64x64] c2_west - - -
set clock_x [expr {min(80.0, $c2_west - $halo - 2.0)}]
set clock_x [expr {round(($clock_x - 0.012) / 0.048) * 0.048 + 0.012}]
# The location is the pin's centre: half its length above the edge keeps the
# whole shape inside the die (GRT-0036 otherwise)
place_pin -pin_name clk -layer M5 -location "$clock_x 0.096" -pin_size {0.024 0.192}
puts [format "floorplan: clk at x = %.3f um, between C1 (east %.3f) and C2 (west %.3f)" \
  $clock_x $c1_east $c2_west]

# Reset and test on the south edge between C1 and C2
set_io_pin_constraint -pin_names [concat rst_n [port_names scan_*]] \
  -region bottom:[expr {$c1_east + $halo}]-[expr {$c2_west - $halo}]

place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Tie cells and first timing repair
# ----------------------------------------------------------------------------
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap" -verbose

report_stage 2_1_floorplan
close_stage 2_1_floorplan.odb
