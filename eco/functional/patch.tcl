# ============================================================================
# patch.tcl: functional ECO of the routed closure database
# ============================================================================

# The start is the flow's final database; the stage writes into FECO_DIR
set out_dir $::env(FECO_DIR)
set ::env(FLOW_DIR) $::env(FECO_START_DIR)
source flow/corners.tcl
source flow/eco_route.tcl
source eco/functional/access.tcl
set ::clock_tree_built 1
set start [clock seconds]

# FECO_ROUTE selects the routing of the patch:
#   held   only the changed nets lose their wires; the placed database and
#          its DEF are written for eco/functional/route.tcl and splice.py,
#          which route them with every other wire held (release 2.2)
#   all    every signal wire removed and every net routed again in this
#          session, from the guides that the flow's global route stored
#          (run g1)
set route_mode [expr {[info exists ::env(FECO_ROUTE)] ? $::env(FECO_ROUTE) : "held"}]
if {$route_mode ni {all held}} {
  error "feco: FECO_ROUTE is '$route_mode', not all or held"
}

open_stage final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Fill out, kept for restoring
# ----------------------------------------------------------------------------
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
}
remove_fillers
puts "feco: [llength $fill] filler cells removed"
set stream [open $out_dir/fill.txt w]
puts $stream [join $fill \n]
close $stream

# ----------------------------------------------------------------------------
# Access points left from another master
# ----------------------------------------------------------------------------
if {$route_mode eq "all"} {
  lassign [feco_clear_access] stale pins
  puts "feco: stored access points cleared on $pins pins, of another master on $stale cells"
}

# ----------------------------------------------------------------------------
# Patch from eco/functional/cones.py
# ----------------------------------------------------------------------------
proc feco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "feco: no instance $name in the database"
  }
  return $inst
}

proc feco_iterm {name pin} {
  set iterm [[feco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "feco: no pin $pin on $name"
  }
  return $iterm
}

set lines {}
set stream [open $::env(FECO_PATCH)]
foreach line [split [read $stream] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend lines [split $line \t]
  }
}
close $stream

# Input ports: the net on the first pin of the old netlist that still reads it
set ports [dict create]
foreach fields $lines {
  if {[lindex $fields 0] ne "port"} {
    continue
  }
  foreach {name pin} [lrange $fields 2 end] {
    if {$name eq "net"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $pin]]
      if {$net ne "NULL"} {
        dict set ports [lindex $fields 1] $net
        break
      }
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst ne "NULL" && [set net [[$inst findITerm $pin] getNet]] ne "NULL"} {
      dict set ports [lindex $fields 1] $net
      break
    }
  }
}

proc feco_net {fields} {
  global ports
  lassign $fields kind first second
  switch $kind {
    net {
      set net [[ord::get_db_block] findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $first]
      }
    }
    pin {
      set net [[feco_iterm $first $second] getNet]
    }
    input {
      if {![dict exists $ports $first]} {
        error "feco: input $first found on no pin"
      }
      set net [dict get $ports $first]
    }
    default {
      error "feco: reference $fields not read"
    }
  }
  if {$net eq "NULL"} {
    error "feco: reference $fields has no net"
  }
  return $net
}

set snapshot [eco_snapshot]
if {$route_mode eq "all"} {
  global_route -start_incremental
}

set added {}
foreach fields $lines {
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "feco: cell $name of $master not created"
      }
      lappend added $inst
    }
    connect - rewire - port {
    }
    default {
      error "feco: patch line not read: $fields"
    }
  }
}
set disconnected {}
set rewired 0
foreach fields $lines {
  switch [lindex $fields 0] {
    connect {
      [feco_iterm [lindex $fields 1] [lindex $fields 2]] connect [feco_net [lrange $fields 3 end]]
    }
    rewire {
      set iterm [feco_iterm [lindex $fields 1] [lindex $fields 2]]
      set net [feco_net [lrange $fields 3 end]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend disconnected $old
        $iterm disconnect
      }
      $iterm connect $net
      incr rewired
    }
  }
}
puts "feco: [llength $added] cells added, $rewired register and clock gate inputs rewired"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Gates behind the rewired inputs that now drive nothing are removed,
# back to the first gate that still has a load.
proc feco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set pending [lmap net $disconnected { $net getName }]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [feco_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|TAPCELL)} $master] || [[$inst getMaster] isBlock]} {
      error "feco: [$inst getName] ($master) would be swept"
    }
    set outputs_free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [feco_loads [$iterm getNet]] > 0} {
        set outputs_free 0
      }
    }
    if {!$outputs_free} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial] && [$iterm isInputSignal]} {
        lappend pending [$other getName]
      }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "feco: [llength $removed] cells swept"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells on its nets,
# taken in rounds so that cells between new cells follow their neighbours.
set placed [dict create]
for {set round 0} {$round < 20 && [dict size $placed] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $placed $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        # A new neighbour counts by the place given to it, which it takes
        # only at the end of the round
        if {[lsearch -exact $added $neighbour] >= 0} {
          if {![dict exists $placed $neighbour]} {
            continue
          }
          lassign [dict get $placed $neighbour] x y
          lappend xs $x
          lappend ys $y
          continue
        }
        set box [$neighbour getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      dict set placed $inst [list $x $y]
    }
  }
  dict for {inst location} $placed {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
}
if {[dict size $placed] < [llength $added]} {
  error "feco: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# The router computes pin access for each run of abutting cells together,
# so a new cell that abuts cells of the routed layout would change their
# run. A free site on each side keeps every new cell out of its neighbours'
# runs. It was first tried against DRT-1231, which it did not cure
# (runs/release_2_2.rst, section 4.3), and it is kept so that the untouched
# cells' pin access stays as the router computed it.
set locked [eco_lock]
foreach inst $added {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] -left 1 -right 1
detailed_placement
eco_unlock $locked
check_placement -verbose

set moved 0
foreach inst $added {
  lassign [dict get $placed $inst] x y
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set moved [expr {$moved + abs($x1 - $x) + abs($y1 - $y)}]
}
puts [format "feco: new cells legalized, %.1f um from their start places on average" \
  [expr {$moved / 1000.0 / max(1, [llength $added])}]]

# A trial may stop here, with the placed database written
if {[info exists ::env(FECO_STOP)] && $::env(FECO_STOP) eq "place"} {
  global_connect
  write_db $out_dir/1_patch_placed.odb
  puts "feco: stopped after placement"
  exit
}

# The cells added and removed, for the record and for route.tcl
proc feco_write_cells {path added removed} {
  set stream [open $path w]
  foreach inst $added {
    puts $stream "added [$inst getName] [[$inst getMaster] getName] [$inst getOrigin]"
  }
  foreach entry $removed {
    puts $stream "removed $entry"
  }
  close $stream
}

if {$route_mode eq "held"} {
  source eco/functional/patch_held.tcl
  exit
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set change [eco_changed_nets $snapshot]
set nets [dict get $change nets]
set destroyed [eco_destroy_wires $nets]

# A rerun of the router on the routed database stopped with DRT-1231 (a pin
# without an access point) at pins of untouched nets whenever its repair
# passes ripped up such a net near the changes: runs d1, e1 and trial t2,
# and run g1 three times, with the stored access points cleared and with
# free sites beside the new cells. A pin passes once its net's wire is
# removed before routing (trial t2). Every signal wire is therefore
# removed, and the router routes every net again from the guides that the
# flow's global route stored, as the detailed route stage did.
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend routed $net
  }
}
set destroyed [expr {$destroyed + [eco_destroy_wires $routed]}]
puts "feco: every signal wire removed, [llength $routed] nets besides the changed ones"
puts "feco: [dict get $change added] cells added, [dict get $change changed] changed,\
  [dict get $change removed] removed; [llength $nets] nets to route, $destroyed wires removed"
set stream [open $out_dir/reports/1_patch.nets.txt w]
foreach net $nets {
  puts $stream [$net getName]
}
close $stream

# The detailed route stage's settings, but with up to 20 repair passes: with
# its 6, the new nets still crossed each other at 29 markers
global_route -end_incremental -allow_congestion -verbose
set drc_report $out_dir/reports/1_patch.drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 20 -verbose 1
set markers [eco_marker_count $drc_report]
puts "feco: $markers router markers left"

feco_write_cells $out_dir/reports/1_patch.cells.txt $added $removed

global_connect
write_db $out_dir/1_patch.odb
puts "feco: 1_patch.odb written after [expr {([clock seconds] - $start) / 60}] min"
