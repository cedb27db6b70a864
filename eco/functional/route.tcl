# ============================================================================
# route.tcl: the functional ECO's nets routed, every other net held
# ============================================================================
# A scratch session. The router's rerun on the routed database stopped with
# DRT-1231 (a pin without an access point) at pins of untouched nets that
# its repair passes had ripped up, in runs d1, e1 and g1 and in trial t2.
# Here the router never holds such a net: the session is built from the
# patched DEF that eco/functional/patch_held.tcl writes, every routed net but
# those to route is made special without a wire, its shapes (segments, vias
# and the router's patches) turned into routing obstructions, and the router
# sees those as fixed shapes that it may neither move nor rip up. The nets
# routed here have no wires. eco/functional/splice.py then copies their
# wires into the patched database. The scratch database is written for
# that, and nothing else of it is used.
#
# Nets routed:
#   changed   reports/1_patch.nets.txt: the nets whose pins changed, from
#             eco/functional/patch.tcl
#   access    signal nets of release 2.1 whose M2 wire crosses a new
#             cell's pin. Held, they left the new cells' pins without room
#             for a via to M2: the first trial of this session ended with
#             16 shorts on M2, each on a new cell, between its net and such
#             a wire.
#   markers   reports/1_patch.markers.txt: nets of release 2.1 that
#             eco/functional/check.tcl found in new markers of an earlier
#             attempt, if there was one (a clock net among them keeps its
#             non-default rule)
# Other clock nets are held, so that the clock tree keeps its wires.
#
# Held as special wires (run g2), the shapes were kept, but the router did
# not judge corner spacing between its wires and them: sign-off's routing
# check found 181 corner-spacing violations (M2 to M4), each between a net
# routed here and a held one, where this session's router had left 0
# markers (runs/release_2_2.rst, section 6), and releasing the nets named
# did not converge (trial t6: 182, then 230). Held as obstructions (trial
# t7), the checker's new markers named 2 held nets.
#
# Inputs in FECO_DIR: 1_patch_placed.def, reports/1_patch.nets.txt,
# reports/1_patch.cells.txt, and reports/1_patch.markers.txt if it exists.
# Outputs: 1_patch_scratch.odb, reports/1_patch.released.txt (the access
# and marker nets, which splice.py reroutes too), reports/1_patch.drc.rpt
# (the router's markers) and reports/1_patch.route_markers.txt (those
# markers with the held nets near them).

set out_dir $::env(FECO_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
source flow/eco_route.tcl
source eco/functional/names.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $out_dir/1_patch_placed.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

proc read_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}

set changed [dict create]
foreach name [read_lines $out_dir/reports/1_patch.nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: net $name of reports/1_patch.nets.txt is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "route: net $name to route still has a wire"
  }
  dict set changed $name 1
}
if {[dict size $changed] == 0} {
  error "route: reports/1_patch.nets.txt names no net"
}

# ----------------------------------------------------------------------------
# Nets of release 2.1 released: M2 over a new cell's pin, or named by markers
# ----------------------------------------------------------------------------
# A pin's box is widened by 100 nm along M2 and 50 nm across it, which
# covers a via's M2 landing with its end-of-line room.
set reach_x [expr {round(0.100 * $dbu)}]
set reach_y [expr {round(0.050 * $dbu)}]
set tile    [expr {round(1.0 * $dbu)}]
set regions [dict create]
set new_cells 0
foreach line [read_lines $out_dir/reports/1_patch.cells.txt] {
  if {[lindex $line 0] ne "added"} {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    error "route: new cell [lindex $line 1] is not in the DEF"
  }
  incr new_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                   [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    lassign $area x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        dict lappend regions $tx,$ty $area
      }
    }
  }
}
if {$new_cells == 0} {
  error "route: reports/1_patch.cells.txt names no new cell"
}

proc over_pin {x0 y0 x1 y1} {
  global regions tile
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      if {![dict exists $regions $tx,$ty]} {
        continue
      }
      foreach area [dict get $regions $tx,$ty] {
        lassign $area a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

set m2 [[ord::get_db_tech] findLayer M2]
proc crosses_new_pin {net} {
  global m2
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {![$shape isVia] && [$shape getTechLayer] eq $m2
          && [over_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        return 1
      }
    }
  }
  return 0
}

set released [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![dict exists $changed $name] && [$net getWire] ne "NULL"
      && [crosses_new_pin $net]} {
    dict set released $name access
  }
}
set access [dict size $released]
foreach name [read_lines $out_dir/reports/1_patch.markers.txt] {
  set net [feco_find_net $block $name]
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} {
    error "route: net $name of reports/1_patch.markers.txt is no routed net of release 2.1"
  }
  if {![dict exists $released [$net getName]]} {
    dict set released [$net getName] markers
  }
}
set stream [open $out_dir/reports/1_patch.released.txt w]
dict for {name reason} $released {
  puts $stream "$name\t$reason"
}
close $stream
puts "route: [dict size $changed] changed nets; [dict size $released] nets of release 2.1 released,\
  $access with M2 over a new cell's pin ($new_cells new cells), [expr {[dict size $released] - $access}] named by markers"

# ----------------------------------------------------------------------------
# Every other wire held as routing obstructions
# ----------------------------------------------------------------------------
# Each held shape becomes an obstruction on its layer (a via, one for each
# of its boxes), and its net is made special without a wire, so that the
# router neither routes it nor rips it up. Held as special wires instead
# (run g2), the shapes were kept but the router did not judge corner
# spacing against them: sign-off's routing check found 181 violations.
# Against obstructions it does: in trial t7, 2 of the checker's new markers
# named a held net (runs/release_2_2.rst, section 6.5).
# dbWirePathItr gives segments and vias, but not the router's patches (RECT
# entries of the wire, offsets from the point before them), so those are
# read with the wire decoder. On release 2.1's closure the two agree once
# the patches are counted: 1,312,155 shapes over 61,907 nets.
# Each box is also filed by layer and 2 um tile with its net, so that a
# router marker against an obstruction can be traced to the held nets there.
set held_tile [expr {round(2.0 * $dbu)}]
set held_index [dict create]
proc feco_obstruct {name layer x0 y0 x1 y1} {
  global block held_tile held_index
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  set entry [list $name $x0 $y0 $x1 $y1]
  set layer_name [$layer getName]
  for {set tx [expr {$x0 / $held_tile}]} {$tx <= $x1 / $held_tile} {incr tx} {
    for {set ty [expr {$y0 / $held_tile}]} {$ty <= $y1 / $held_tile} {incr ty} {
      dict lappend held_index $layer_name,$tx,$ty $entry
    }
  }
}

proc feco_hold {net} {
  set name [$net getName]
  set wire [$net getWire]
  set shapes 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          feco_obstruct $name [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        feco_obstruct $name [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr shapes
    }
  }
  set patches 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT
        || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {$x eq ""} {
        error "route: a patch of net $name has no point before it"
      }
      # The decoder's getRect has no Tcl binding: the four offsets are the
      # entry's own datum and the three operands after it, as the DEF
      # writer prints them (RECT ( dx1 dy1 dx2 dy2 ) after the point)
      set j [$decoder getJunctionId]
      set offsets {}
      for {set k 0} {$k < 4} {incr k} {
        set code [expr {[$wire getOpcode [expr {$j + $k}]] & 0x1f}]
        if {$code != [expr {$k == 0 ? 14 : 11}]} {
          error "route: patch $k of net $name reads opcode $code"
        }
        lappend offsets [$wire getData [expr {$j + $k}]]
      }
      lassign $offsets x1 y1 x2 y2
      feco_obstruct $name [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      incr patches
    } elseif {$op == $::odb::dbWireDecoder_PATH} {
      set x ""
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [list $shapes $patches]
}

# The held nets with a box on a layer within a margin of a marker's box
proc feco_held_near {layer box margin} {
  global held_tile held_index
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set names {}
  for {set tx [expr {$x0 / $held_tile}]} {$tx <= $x1 / $held_tile} {incr tx} {
    for {set ty [expr {$y0 / $held_tile}]} {$ty <= $y1 / $held_tile} {incr ty} {
      if {![dict exists $held_index $layer,$tx,$ty]} {
        continue
      }
      foreach entry [dict get $held_index $layer,$tx,$ty] {
        lassign $entry name a0 b0 a1 b1
        if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
          lappend names $name
        }
      }
    }
  }
  return [lsort -unique $names]
}

set held 0
set shapes 0
set patches 0
set unrouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  if {[dict exists $released $name]} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  if {[$net getWire] eq "NULL"} {
    # A net of one pin, or one with nothing to route, is left as it is;
    # any other would be routed here and lost, so it stops the step
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  lassign [feco_hold $net] count patch
  incr held
  incr shapes $count
  incr patches $patch
}
if {[llength $unrouted] > 0} {
  error "route: [llength $unrouted] nets of two or more pins have no wire and are not to be routed: [lrange $unrouted 0 9]"
}
puts "route: $held nets held as obstructions ($shapes segments and vias, $patches patches);\
  [expr {[dict size $changed] + [dict size $released]}] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The global route stage's layer adjustments; the held shapes count as
# blockages
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -allow_congestion -verbose
set drc_report $out_dir/reports/1_patch.drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 20 -verbose 1
set markers [eco_marker_count $drc_report]
puts "route: $markers router markers left"

foreach name [concat [dict keys $changed] [dict keys $released]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "route: net $name was not routed"
  }
}

# Router markers are listed with the held nets whose boxes lie within 100 nm
# of them (an obstruction carries no net name), but they do not stop the
# step: the router judges some rules more strictly against an obstruction
# than against a net (trial t7: 2 end-of-line keep-out markers against
# obstructions, neither found by the checker on the spliced database), and
# eco/functional/check.tcl judges the spliced database as sign-off does.
set stream [open $out_dir/reports/1_patch.route_markers.txt w]
set margin [expr {round(0.100 * $dbu)}]
foreach marker [eco_markers $drc_report] {
  set near [feco_held_near [dict get $marker layer] [dict get $marker box] $margin]
  puts $stream "[dict get $marker type]\t[dict get $marker layer]\t[join [dict get $marker box] ,]\t[dict get $marker srcs]\theld near: $near"
}
close $stream
if {$markers > 0} {
  puts "route: the router's markers and the held nets near them are in reports/1_patch.route_markers.txt;\
    eco/functional/check.tcl judges the spliced database"
}

write_db $out_dir/1_patch_scratch.odb
puts "route: 1_patch_scratch.odb written after [expr {([clock seconds] - $start) / 60}] min"
