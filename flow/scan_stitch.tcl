# ============================================================================
# scan_stitch.tcl: stitch scan flip-flops into eight chains by location
# ============================================================================

set scan_block  [ord::get_db_block]
set scan_chains 8

if {![info exists ::scan_chain_file]} {
  if {[info exists ::env(FLOW_DIR)]} {
    set ::scan_chain_file $::env(FLOW_DIR)/scan_chains.txt
  } else {
    set ::scan_chain_file [file normalize [file join [file dirname [info script]] .. build flow scan_chains.txt]]
  }
}

# ----------------------------------------------------------------------------
# Scan flip-flops and their clocks
# ----------------------------------------------------------------------------

set scan_enable [[$scan_block findBTerm scan_en] getNet]

# scan_en and the nets that buffer it
set scan_enable_nets [dict create]
set pending [list $scan_enable]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $scan_enable_nets $net]} {
    continue
  }
  dict set scan_enable_nets $net 1
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
      set output [[$cell findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend pending $output
      }
    }
  }
}

set scan_flops  {}
set scan_unplaced 0
set scan_falling  {}
set scan_clocks   [dict create]

foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    error "scan_stitch: [$inst getName] ($master) has no scan, run scan_swap.tcl first"
  }
  if {![string match SDF* $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr scan_unplaced
  }
  if {[string match SDFL* $master]} {
    lappend scan_falling [$inst getName]
  }
  if {![dict exists $scan_enable_nets [[$inst findITerm SE] getNet]]} {
    error "scan_stitch: SE of [$inst getName] is not on scan_en"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock == "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  dict lappend scan_clocks $clock $inst
  lappend scan_flops $inst
}

set flop_count [llength $scan_flops]
if {$flop_count < $scan_chains} {
  error "scan_stitch: only $flop_count scan flip-flops"
}
if {$scan_unplaced > 0} {
  error "scan_stitch: $scan_unplaced scan flip-flops are not placed"
}

# A falling-edge flop after a rising-edge one in a chain takes its
# predecessor's new bit in the same cycle, so the chain would lose a stage.
# Such flops would have to lead their chains.
if {[llength $scan_falling] > 0} {
  error "scan_stitch: [llength $scan_falling] falling-edge scan flip-flops, first [lindex $scan_falling 0]"
}

# Every flop clock must come from the clk port through buffers and clock
# gates whose test enable is scan_en, so every flop shifts on the same edge.
proc scan_trace_clock {net enable_nets} {
  if {[llength [$net getBTerms]] > 0} {
    if {[[lindex [$net getBTerms] 0] getName] eq "clk"} {
      return 0
    }
    error "scan_stitch: clock net [$net getName] comes from port [[lindex [$net getBTerms] 0] getName]"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "scan_stitch: clock net [$net getName] has [llength $drivers] drivers"
  }
  set cell   [[lindex $drivers 0] getInst]
  set master [[$cell getMaster] getName]
  if {[string match BUF* $master]} {
    return [scan_trace_clock [[$cell findITerm A] getNet] $enable_nets]
  }
  if {[string match ICG* $master]} {
    if {![dict exists $enable_nets [[$cell findITerm SE] getNet]]} {
      error "scan_stitch: test enable of clock gate [$cell getName] is not on scan_en"
    }
    return [expr {1 + [scan_trace_clock [[$cell findITerm CLK] getNet] $enable_nets]}]
  }
  error "scan_stitch: clock net [$net getName] is driven by $master"
}

set gated_clocks 0
dict for {clock flops} $scan_clocks {
  if {[scan_trace_clock $clock $scan_enable_nets] > 0} {
    incr gated_clocks
  }
}
puts "scan_stitch: $flop_count scan flip-flops on [dict size $scan_clocks] clock nets, $gated_clocks behind clock gates tested by scan_en"

# ----------------------------------------------------------------------------
# Order by clock domain, then by a Hilbert curve over the core
# ----------------------------------------------------------------------------
# Hold on a scan hop is judged with on-chip variation on the clock paths of
# both flip-flops below their last common cell (the common part is credited
# back). Flip-flops of one clock gate share its subtree, and neighbours on
# the die within it share leaf buffers. The chains therefore run through
# each clock domain (a clock gate's output net, or the clock net of the
# free flip-flops) in Hilbert order before they move to the next, and
# only the hops between domains lose the common part of the tree. Domains
# follow one another in the Hilbert order of their first flip-flop.

# The curve runs from the south-west corner to the south-east corner, and
# neighbours along it are neighbours on the die.
proc scan_hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Distance in um between two points in database units
proc scan_distance {a b} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($units)}]
}

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core      [$scan_block getCoreArea]
set grid      1024
set keyed     {}
foreach inst $scan_flops {
  lassign [scan_centre $inst] x y
  set x [expr {int(($grid - 1) * (($x - [$core xMin]) / double([$core dx])))}]
  set y [expr {int(($grid - 1) * (($y - [$core yMin]) / double([$core dy])))}]
  set x [expr {min(max($x, 0), $grid - 1)}]
  set y [expr {min(max($y, 0), $grid - 1)}]
  lappend keyed [list [scan_hilbert_index 10 $x $y] [$inst getName] $inst]
}
set by_domain [dict create]
foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
  dict lappend by_domain [[[lindex $entry 2] findITerm CLK] getNet] [lindex $entry 2]
}
set ordered {}
dict for {clock flops} $by_domain {
  lappend ordered {*}$flops
}
puts "scan_stitch: [dict size $by_domain] clock domains, each stitched in one run"

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Remove a net and whatever drives only it, such as the tie cell and buffer
# behind the RTL's constant scan_out.
proc scan_remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        return
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dangling $input
    }
  }
}

set chain_file [open $::scan_chain_file w]
puts $chain_file "# chain position instance"
set lengths    {}
set wire_total 0.0
set first      0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
  set flops  [lrange $ordered $first [expr {$first + $length - 1}]]
  incr first $length
  lappend lengths $length

  set scan_in  [$scan_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$scan_block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # Run the segment in the direction that keeps the port wires short
  if {[$scan_in getFirstPinPlacementStatus] ne "NONE" && [$scan_out getFirstPinPlacementStatus] ne "NONE"} {
    set head [scan_centre [lindex $flops 0]]
    set tail [scan_centre [lindex $flops end]]
    set forward [expr {[scan_distance [scan_centre $scan_in] $head] + [scan_distance $tail [scan_centre $scan_out]]}]
    set reverse [expr {[scan_distance [scan_centre $scan_in] $tail] + [scan_distance $head [scan_centre $scan_out]]}]
    if {$reverse < $forward} {
      set flops [lreverse $flops]
    }
  }

  # buffer_ports ran before the chains existed, when scan_in had no load,
  # so a buffer beside the port drives the chain's head. It takes the port
  # wire off the first flop (sign-off wants a buffer at each switching port)
  # and gives hold repair a cell to work from.
  set port_net [$scan_in getNet]
  if {$port_net == "NULL"} {
    set port_net [odb::dbNet_create $scan_block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set head [lindex $flops 0]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$head getMaster] getName] -> flavour
  set in_buffer [odb::dbInst_create $scan_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] "scan_in_buffer_$chain"]
  lassign [scan_centre $scan_in] pin_x pin_y
  set in_x [expr {max([$core xMin], min([$core xMax] - 1000, $pin_x))}]
  set in_y [expr {max([$core yMin], min([$core yMax] - 270, $pin_y))}]
  $in_buffer setLocation $in_x $in_y
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $scan_block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  set position 0
  set last_point {}
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    set tie [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {$tie != "NULL" && ![dict exists $scan_enable_nets $tie]} {
      scan_remove_dangling $tie
    }

    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $scan_block "[$flop getName]_scan"]
      $output connect $previous
    }

    set point [scan_centre $flop]
    if {$last_point ne ""} {
      set wire_total [expr {$wire_total + [scan_distance $last_point $point]}]
    }
    set last_point $point
    puts $chain_file "$chain $position [$flop getName]"
    incr position
  }

  # scan_out is tied low in the RTL. A buffer at the last flop drives the
  # port, so the port wire does not load a functional net and a flop output
  # that already drives a port needs no second port on its net.
  set tied [$scan_out getNet]
  if {$tied != "NULL"} {
    $scan_out disconnect
    scan_remove_dangling $tied
  }
  set last    [lindex $flops end]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$last getMaster] getName] -> flavour
  set buffer  [odb::dbInst_create $scan_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] "scan_out_buffer_$chain"]
  set port_name "scan_out\[$chain\]"
  if {[$scan_block findNet $port_name] != "NULL"} {
    set port_name "scan_out_$chain"
  }
  set port_net [odb::dbNet_create $scan_block $port_name]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
}
close $chain_file

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set stitched 0
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net != "NULL" && ![dict exists $scan_enable_nets $net]} {
    incr stitched
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]

puts "scan_stitch: chain lengths $lengths"
puts [format "scan_stitch: %.0f um between neighbours in all chains, %.2f um on average" $wire_total [expr {$wire_total / ($flop_count - $scan_chains)}]]
puts "scan_stitch: chains written to $::scan_chain_file"

if {$stitched != $flop_count} {
  error "scan_stitch: [expr {$flop_count - $stitched}] scan flip-flops left out of the chains"
}
if {$longest - $shortest > 1} {
  error "scan_stitch: chain lengths differ by [expr {$longest - $shortest}]"
}
