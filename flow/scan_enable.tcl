# ============================================================================
# scan_enable.tcl: scan_en distribution, one buffer tree per bank stripe
# ============================================================================
# Sourced by scan_stitch_hook.tcl right after scan_stitch.tcl, on the global
# placement, once the scan inputs have left scan_en. The buffers that the
# timing-driven global placement put on scan_en were sized and placed for
# twice the loads (SE and SI) and for cell positions that later moved, so
# they are removed and the tree is built anew below the port buffer:
#
#   port buffer -> one feed buffer per bank stripe, beside the port buffer
#               -> the stripe driver, at the centre of the stripe's pins
#               -> branch buffers, each driving at most 10 leaf buffers
#               -> leaf buffers, each driving at most 24 SE pins within 24 um
#
# The feed buffers give each stripe a wire of its own from the port, up to
# 130 um long to the outer stripes. A single net from the port buffer to the
# four stripe drivers was 210 um of wire, whose resistance alone gave 166 to
# 196 ps of slew at its ends.
#
# A pin belongs to the stripe that holds its cell's centre; the stripes are
# the four equal parts of the core in x, as in floorplan.tcl. A clock gate
# counts at the flop nearest the centre of the flops it drives, since the
# clock tree stage moves each gate towards them (64 of the 127 gates moved
# more than 10 um, up to 61 um). Groups are cut by recursive bisection
# across the longer side of their bounding box, and each buffer sits on the
# load nearest the centre of its group, which lies in a placement row. Each
# buffer is then given the smallest size from the list below whose loads
# see at most the target slew at SS with placement parasitics.
#
# The new buffers are put on free legal sites and marked FIRM, which the
# legalizer and improve_placement in detail_place.tcl do not move. Left
# PLACED, they were pulled by improve_placement, which has no displacement
# limit there: the feed, stripe and branch buffers 10 to 64 um along their
# input wires to the edges of their loads, so that the slew at the far
# branch inputs went from 123 to 196 ps, and one leaf buffer 33 um away from
# its flops. The port buffer stays PLACED. Nothing is marked dont_touch: repair_design still
# sizes FIRM buffers and buffers their nets, and repair_timing may as well.

set scan_enable_block [ord::get_db_block]
set scan_enable_db    [ord::get_db]

# Enable pins (SE) per leaf buffer and the largest side of a leaf's group
set scan_enable_leaf_fanout 24
set scan_enable_leaf_span   24.0
# Leaf buffers per branch buffer
set scan_enable_branch_fanout 10
# Slew at the loads of each buffer (SE pins and buffer inputs), at SS with
# placement parasitics, in ps: half of the 320 ps limit of the libraries,
# which leaves room for the routed wires.
set scan_enable_target_slew 160.0
# Sizes tried, smallest first. LVT is the base flavour of the flops and
# clock buffers; BUFx2 and BUFx3 are left out for drive against the routed
# wires.
set scan_enable_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                       BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# The present tree: port buffer, buffers below it, loads
# ----------------------------------------------------------------------------
set scan_enable_port [$scan_enable_block findBTerm scan_en]
if {$scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL"} {
  error "scan_enable: no port scan_en or no net on it"
}
set scan_enable_port_net [$scan_enable_port getNet]

# The port net feeds one buffer beside the pin (buffer_ports in
# global_place.tcl); it stays and becomes the root of the tree.
set scan_enable_root {}
foreach iterm [$scan_enable_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_enable_root [$iterm getInst]
  }
}
if {[llength $scan_enable_root] != 1 || ![string match BUF* [[[lindex $scan_enable_root 0] getMaster] getName]]} {
  error "scan_enable: scan_en should feed one port buffer, it feeds [llength $scan_enable_root] pins"
}
set scan_enable_root     [lindex $scan_enable_root 0]
set scan_enable_root_net [[$scan_enable_root findITerm Y] getNet]

# Walk the buffers below the port buffer; every other input is a load
set scan_enable_old_buffers {}
set scan_enable_old_nets    {}
set scan_enable_loads       {}
set pending [list $scan_enable_root_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net ne $scan_enable_root_net} {
    lappend scan_enable_old_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend scan_enable_old_buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend pending $output
      }
    } else {
      lappend scan_enable_loads $iterm
    }
  }
}

# Every load is the SE pin of a scan flop or clock gate, and every such pin
# is a load: stitching has moved the scan inputs to their chains.
set scan_enable_expected 0
foreach inst [$scan_enable_block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    incr scan_enable_expected
  }
}
foreach iterm $scan_enable_loads {
  set master [[[$iterm getInst] getMaster] getName]
  if {[[$iterm getMTerm] getName] ne "SE" || ![regexp {^(SDF|ICG)} $master]} {
    error "scan_enable: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($master) is on scan_en"
  }
}
if {[llength $scan_enable_loads] != $scan_enable_expected} {
  error "scan_enable: [llength $scan_enable_loads] SE pins on scan_en, $scan_enable_expected scan flops and clock gates"
}
puts "scan_enable: [llength $scan_enable_loads] SE pins, [llength $scan_enable_old_buffers] buffers from global placement removed"

# Remove the old buffers and nets. The loads are disconnected first, so a
# load left behind would show as an unconnected SE pin in the checks below.
foreach iterm $scan_enable_loads {
  $iterm disconnect
}
foreach inst $scan_enable_old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $scan_enable_old_nets {
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------
# A point is {x y pin anchor}: an SE pin and the cell whose centre, x and y
# in database units, stands for it.
proc scan_enable_bounds {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Groups of at most $fanout points whose sides are at most $span database
# units: cut across the longer side into two parts of sizes in proportion to
# the groups each will make.
proc scan_enable_split {points fanout span} {
  set count [llength $points]
  lassign [scan_enable_bounds $points] x0 y0 x1 y1
  set parts [expr {($count + $fanout - 1) / $fanout}]
  if {$parts <= 1 && max($x1 - $x0, $y1 - $y0) <= $span} {
    return [list $points]
  }
  if {$count < 2} {
    return [list $points]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set parts [expr {max($parts, 2)}]
  set first [expr {max(1, min($count - 1, round($count * double($parts / 2) / $parts)))}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$first - 1}]] $fanout $span] \
                 [scan_enable_split [lrange $sorted $first end] $fanout $span]]
}

# The point of a group nearest its centre of gravity
proc scan_enable_site {points} {
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set best {}
  set best_distance {}
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc scan_enable_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The origin of a point's cell, where a buffer can go
proc scan_enable_origin {point} {
  return [[lindex $point 3] getLocation]
}

# The cell that stands for an SE pin: the flop itself, or for a clock gate
# the flop nearest the centre of those it drives
proc scan_enable_anchor {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return $inst
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated == "NULL"} {
    return $inst
  }
  set flops {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [list {*}[scan_enable_centre [$iterm getInst]] {} [$iterm getInst]]
    }
  }
  if {[llength $flops] == 0} {
    return $inst
  }
  return [lindex [scan_enable_site $flops] 3]
}

# A buffer ${name}_buffer at a location, fed by the net $input and driving
# a new net $name. Instance and net names differ, since a Verilog netlist
# holds both in one name space.
proc scan_enable_buffer {name location input} {
  global scan_enable_block scan_enable_db scan_enable_sizes
  set buffer [odb::dbInst_create $scan_enable_block [$scan_enable_db findMaster [lindex $scan_enable_sizes 2]] ${name}_buffer]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $scan_enable_block $name]
  [$buffer findITerm Y] connect $output
  return $buffer
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
set scan_enable_core   [$scan_enable_block getCoreArea]
set scan_enable_stripe [expr {[$scan_enable_core dx] / 4.0}]
set scan_enable_units  [$scan_enable_block getDbUnitsPerMicron]
set scan_enable_span   [expr {round($scan_enable_leaf_span * $scan_enable_units)}]

for {set bank 0} {$bank < 4} {incr bank} {
  set stripe_points($bank) {}
}
set scan_enable_gates 0
foreach iterm $scan_enable_loads {
  set anchor [scan_enable_anchor [$iterm getInst]]
  if {$anchor ne [$iterm getInst]} {
    incr scan_enable_gates
  }
  lassign [scan_enable_centre $anchor] x y
  set bank [expr {min(3, max(0, int(($x - [$scan_enable_core xMin]) / $scan_enable_stripe)))}]
  lappend stripe_points($bank) [list $x $y $iterm $anchor]
}
puts "scan_enable: $scan_enable_gates clock gates placed in the groups by the flops they drive"

# Buffers by level, for sizing
set scan_enable_levels [dict create port [list $scan_enable_root] feed {} stripe {} branch {} leaf {}]
puts [format "scan_enable: %-6s %6s %8s %8s %s" stripe pins branches leaves "pins per leaf"]
for {set bank 0} {$bank < 4} {incr bank} {
  if {[llength $stripe_points($bank)] == 0} {
    continue
  }
  set leaf_groups [scan_enable_split $stripe_points($bank) $scan_enable_leaf_fanout $scan_enable_span]

  # Sites of the leaves first, so that the branches can be grouped and
  # placed by their leaves.
  set leaf_sites [lmap group $leaf_groups {list {*}[lrange [scan_enable_site $group] 0 3] $group}]
  set branch_groups [scan_enable_split $leaf_sites $scan_enable_branch_fanout [expr {1 << 30}]]
  set stripe_site [scan_enable_site $stripe_points($bank)]

  set feed [scan_enable_buffer scan_en_feed_$bank [$scan_enable_root getLocation] $scan_enable_root_net]
  dict lappend scan_enable_levels feed $feed
  set stripe_driver [scan_enable_buffer scan_en_stripe_$bank [scan_enable_origin $stripe_site] [[$feed findITerm Y] getNet]]
  dict lappend scan_enable_levels stripe $stripe_driver
  set stripe_net [[$stripe_driver findITerm Y] getNet]
  set branch_index 0
  set leaf_index 0
  set sizes {}
  foreach branch_group $branch_groups {
    set name scan_en_branch_${bank}_$branch_index
    set branch [scan_enable_buffer $name [scan_enable_origin [scan_enable_site $branch_group]] $stripe_net]
    dict lappend scan_enable_levels branch $branch
    set branch_net [[$branch findITerm Y] getNet]
    foreach leaf_site $branch_group {
      set name scan_en_leaf_${bank}_$leaf_index
      set leaf [scan_enable_buffer $name [scan_enable_origin $leaf_site] $branch_net]
      dict lappend scan_enable_levels leaf $leaf
      set leaf_net [[$leaf findITerm Y] getNet]
      foreach point [lindex $leaf_site 4] {
        [lindex $point 2] connect $leaf_net
      }
      lappend sizes [llength [lindex $leaf_site 4]]
      incr leaf_index
    }
    incr branch_index
  }
  puts [format "scan_enable: %-6s %6d %8d %8d %d to %d" $bank [llength $stripe_points($bank)] \
    $branch_index $leaf_index [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------
# Each takes the free site nearest its place, in the nearest rows, with
# room for the largest size to the right of its origin; the sites are
# free of the fixed cells (taps) and of each other. The rows stop at the
# RAM halos, so a site in a row is outside them.
set scan_enable_rows [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$scan_enable_block getRows]]
set scan_enable_room [[$scan_enable_db findMaster [lindex $scan_enable_sizes end]] getWidth]

# Taken intervals by row origin y: {x0 x1} of the fixed cells
set scan_enable_taken [dict create]
foreach inst [$scan_enable_block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend scan_enable_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc scan_enable_free {y x0 x1} {
  global scan_enable_taken
  if {![dict exists $scan_enable_taken $y]} {
    return 1
  }
  foreach interval [dict get $scan_enable_taken $y] {
    if {$x0 < [lindex $interval 1] && [lindex $interval 0] < $x1} {
      return 0
    }
  }
  return 1
}

proc scan_enable_lock {buffer} {
  global scan_enable_rows scan_enable_room scan_enable_taken
  lassign [$buffer getLocation] x y
  set best {}
  set best_distance {}
  foreach row $scan_enable_rows {
    set box [$row getBBox]
    set row_distance [expr {abs([$box yMin] - $y)}]
    if {$best ne "" && $row_distance >= $best_distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set last [expr {([$box xMax] - [$box xMin] - $scan_enable_room) / $site}]
    if {$last < 0} {
      continue
    }
    set start [expr {min($last, max(0, round(($x - [$box xMin]) / double($site))))}]
    # Sites outwards from the nearest, right and left in turn
    for {set step 0} {$step <= 2 * $last + 1} {incr step} {
      set index [expr {$step % 2 ? $start - ($step + 1) / 2 : $start + $step / 2}]
      if {$index < 0 || $index > $last} {
        continue
      }
      set site_x [expr {[$box xMin] + $index * $site}]
      set distance [expr {abs($site_x - $x) + $row_distance}]
      if {$best ne "" && $distance >= $best_distance} {
        break
      }
      if {[scan_enable_free [$box yMin] $site_x [expr {$site_x + $scan_enable_room}]]} {
        set best [list $site_x [$box yMin] [$row getOrient]]
        set best_distance $distance
        break
      }
    }
  }
  if {$best eq ""} {
    error "scan_enable: no free site for [$buffer getName]"
  }
  lassign $best site_x site_y orient
  $buffer setOrient $orient
  $buffer setLocation $site_x $site_y
  $buffer setPlacementStatus FIRM
  dict lappend scan_enable_taken $site_y [list $site_x [expr {$site_x + $scan_enable_room}]]
  return $best_distance
}

set scan_enable_moved 0
foreach level {feed stripe branch leaf} {
  foreach buffer [dict get $scan_enable_levels $level] {
    set scan_enable_moved [expr {max($scan_enable_moved, [scan_enable_lock $buffer])}]
  }
}
puts [format "scan_enable: buffers on legal sites, FIRM, at most %.2f um from their places" \
  [expr {$scan_enable_moved / double($scan_enable_units)}]]

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------
# Leaves first, then branches, stripe drivers, feeds and the port buffer, since a
# buffer's input pin is a load of the level above. A level is swept through
# the sizes, smallest first: all its buffers not yet settled take the size,
# the parasitics are estimated again (a new master drops the estimate of
# its nets), and each buffer whose loads then meet the target keeps it. A
# buffer that meets it at no size keeps the largest. A size chosen above
# changes the input slew of the level below, so a second round settles it.
proc scan_enable_worst_load_slew {buffer} {
  set worst 0.0
  set net [get_nets [[[$buffer findITerm Y] getNet] getName]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

for {set round 0} {$round < 2} {incr round} {
  foreach level {leaf branch stripe feed port} {
    set open [dict get $scan_enable_levels $level]
    foreach size $scan_enable_sizes {
      set master [$scan_enable_db findMaster $size]
      foreach buffer $open {
        $buffer swapMaster $master
      }
      estimate_parasitics -placement
      set open [lmap buffer $open {
        if {[scan_enable_worst_load_slew $buffer] <= $scan_enable_target_slew} continue
        set buffer
      }]
      if {[llength $open] == 0} {
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Checks and summary
# ----------------------------------------------------------------------------
set scan_enable_unconnected 0
foreach iterm $scan_enable_loads {
  if {[$iterm getNet] == "NULL"} {
    incr scan_enable_unconnected
  }
}
if {$scan_enable_unconnected > 0} {
  error "scan_enable: $scan_enable_unconnected SE pins left unconnected"
}

set scan_enable_added 0
foreach level {port feed stripe branch leaf} {
  set masters [dict create]
  set worst 0.0
  foreach buffer [dict get $scan_enable_levels $level] {
    dict incr masters [regsub {_ASAP7_75t_.*} [[$buffer getMaster] getName] {}]
    set worst [expr {max($worst, [scan_enable_worst_load_slew $buffer])}]
  }
  if {$level ne "port"} {
    incr scan_enable_added [llength [dict get $scan_enable_levels $level]]
  }
  puts [format "scan_enable: %-6s %4d buffers %-40s worst slew at their loads %5.1f ps" \
    $level [llength [dict get $scan_enable_levels $level]] $masters $worst]
}
puts "scan_enable: $scan_enable_added buffers below the port buffer, target $scan_enable_target_slew ps at SS"
