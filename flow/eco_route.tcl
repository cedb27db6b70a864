# ============================================================================
# eco_route.tcl: procedures of an ECO on the routed database
# ============================================================================
# Shared by the ECO stages. A round on the routed database:
#
#   eco_snapshot        masters, locations and pin connections before the edit
#   eco_lock            every placed cell LOCKED, so the legalizer moves only
#                       new and resized cells
#   global_route -start_incremental, the edits, detailed_placement
#   eco_unlock
#   eco_changed_nets    nets whose pins changed, moved or joined another net
#   eco_destroy_wires   their detailed wires removed
#   eco_reroute         global_route -end_incremental and detailed_route with
#                       the settings of the detailed route stage
#
# The database is written before any extract_parasitics: extraction rewrites
# the wires in memory and drops the router's patches (the wire encoding of
# the routed database shrank from 7.3 to 3.3 million entries), and a router
# started after it finds the whole design changed. Parasitics of the routed
# database are therefore extracted in a session of their own, written as
# SPEF and read by the session that edits and routes.
#
# A swap between Vt flavours of one footprint changes neither pins nor
# locations, so eco_changed_nets then returns nothing and no routing is
# needed.

# Worst slack of one delay type at one corner (scene), in ps
proc eco_worst {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# Master, origin and orientation of each instance, and the pins of each
# signal net
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [dict create cells $cells nets $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Every PLACED instance becomes LOCKED; the list is returned for eco_unlock
proc eco_lock {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets to route again, against a snapshot: new nets, nets whose pins
# changed, and the nets of every instance that is new, resized, moved or
# turned. The result is a dict with the nets and the counts of new and
# changed cells.
proc eco_changed_nets {snapshot} {
  set block [ord::get_db_block]
  set cells [dict get $snapshot cells]
  set nets  [dict get $snapshot nets]
  set touched [dict create]
  set insts {}
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    if {[dict exists $cells $name]} {
      if {[dict get $cells $name] eq $now} {
        continue
      }
      incr changed
    } else {
      incr added
    }
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  set removed 0
  dict for {name entry} $cells {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return [dict create nets [dict values $touched] insts $insts added $added changed $changed removed $removed]
}

# Signal nets of the cells that abut the given ones in their row (within
# margin um), which may lose pin access to a new neighbour
proc eco_neighbour_nets {insts {margin 0.5}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($margin * $dbu)}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other eq $inst || $x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set found [$net getName] $net
        }
      }
    }
  }
  return [dict values $found]
}

proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Markers in a report of the router
proc eco_marker_count {report} {
  set markers 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $stream
  }
  return $markers
}

# Markers of a router report, each a dict of type, layer, box (database
# units) and the report's source line
proc eco_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stream [open $report]
  set marker {}
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set marker [dict create type $type srcs ""]
    } elseif {[regexp {^srcs: (.*)$} $line -> srcs]} {
      dict set marker srcs $srcs
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$marker eq ""} {
        error "eco: box without a marker in $report: $line"
      }
      dict set marker layer $layer
      dict set marker box [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
      lappend markers $marker
      set marker {}
    } elseif {$line ne ""} {
      error "eco: line not read in $report: $line"
    }
  }
  close $stream
  return $markers
}

# Markers of a marker category and of its subcategories (the checker files
# each rule's markers under a subcategory of its own)
proc eco_category_markers {category} {
  set markers [$category getMarkers]
  foreach sub [$category getMarkerCategories] {
    lappend markers {*}[eco_category_markers $sub]
  }
  return $markers
}

# Router markers checked afresh. The detailed router's last pass judges its
# own wires with the clock trees' non-default rule (double spacing) besides
# the technology LEF's rules; sign-off's routing check runs the router's
# checker afresh on the written database (drt::check_drc). Each marker of the
# report is checked so, in a window of 1 um around it, and stands if a fresh
# marker on its layer overlaps its box; markers that the fresh check finds
# only at the window's edge are not counted (the checker reports such false
# markers at the edges of its region). Returns the markers that stand; the
# verdict of each is written to the given file.
proc eco_markers_confirmed {report out} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set confirmed {}
  set stream [open $out w]
  set index 0
  foreach marker [eco_markers $report] {
    lassign [dict get $marker box] x0 y0 x1 y1
    set window [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
    set name eco_fresh_[incr index]
    drt::check_drc -box $window -output_file [file rootname $out].$index.rpt -marker_name $name
    set category [$block findMarkerCategory $name]
    if {$category eq "NULL"} {
      error "eco: the fresh check of marker $index wrote no result"
    }
    set found 0
    set margin [expr {$dbu / 10}]
    foreach fresh [eco_category_markers $category] {
      set box [$fresh getBBox]
      set layer [$fresh getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ne [dict get $marker layer]} {
        continue
      }
      if {[$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin &&
          [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
        incr found
      }
    }
    set total [$category getMarkerCount]
    odb::dbMarkerCategory_destroy $category
    set verdict [expr {$found > 0 ? "stands" : "not found afresh"}]
    puts $stream [format "%d\t%s\t%s\t%s\t%s\t%d fresh markers on it, %d in the window\t%s" $index \
      [dict get $marker type] [dict get $marker layer] [join [dict get $marker box] ,] \
      [dict get $marker srcs] $found $total $verdict]
    if {$found > 0} {
      lappend confirmed $marker
    }
  }
  close $stream
  return $confirmed
}

# Nets named in the markers of a router report
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {![string match "*srcs:*" $line]} {
        continue
      }
      foreach word [split [string trim $line]] {
        if {[string match net:* $word]} {
          set net [$block findNet [string map {\\ {}} [string range $word 4 end]]]
          if {$net ne "NULL"} {
            dict set nets $net 1
          }
        }
      }
    }
    close $stream
  }
  return [dict keys $nets]
}

# Incremental global route of the dirty nets, then the detailed router with
# the settings of flow/detail_route.tcl. In a session that read the routed
# database, the global grid counts every routed wire as a blockage (1.81
# million resources against 2.53 million derated in the global route stage)
# and no demand of the other nets, so a rerouted net can meet gcells with
# no capacity left (GRT-0116); that is allowed, since the detailed router
# follows the guides with its own view of the tracks. The detailed router
# works through every region in its first pass, as in a full route, so the
# round costs about that pass however small the change. Returns the markers
# left.
#
# A router on a routed database can stop with DRT-1231 (a pin without an
# access point) on a net that was not touched. The wires of the nets beside
# the changed cells (insts) are then removed, together with those beside the
# cells whose pins the router named in the session's log, and the router
# runs again, up to three times. In run d1 the pin lay 60 um from every
# changed cell.
proc eco_reroute {drc_report {insts {}} {log ""}} {
  global_route -end_incremental -allow_congestion -verbose
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $drc_report
    if {![catch {detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 6 -verbose 1} message]} {
      break
    }
    if {![string match "*1231*" $message] || $attempt == 3} {
      error $message
    }
    set insts [concat $insts [eco_access_failures $log]]
    if {$insts eq ""} {
      error $message
    }
    set nets [eco_neighbour_nets $insts]
    puts "eco: router stopped ($message); wires of [eco_destroy_wires $nets] nets beside\
      [llength $insts] cells removed"
  }
  return [eco_marker_count $drc_report]
}

# Cells whose pins the router reported without an access point (DRT-1231)
proc eco_access_failures {log} {
  set block [ord::get_db_block]
  set insts {}
  if {$log eq "" || ![file exists $log]} {
    return $insts
  }
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && $inst ni $insts} {
        lappend insts $inst
      }
    }
  }
  close $stream
  return $insts
}

# ----------------------------------------------------------------------------
# Repair by Vt swaps alone
# ----------------------------------------------------------------------------
# A cell swapped to another Vt flavour of the same size keeps its footprint,
# pins and wires, so a miss that such swaps mend needs no routing. Setup
# misses at SS take the cells of each failing path one flavour faster (R to
# L, L to SL); hold misses under the target at either corner take the cells
# of each failing path, its launching register included, one flavour slower
# (SL to L, L to R) where the cell's own setup slack at SS keeps the given
# margin. Clock tree cells and clock gates are left alone. A swap that leaves the other check worse than zero, or worse than it
# was, is undone. Returns the number of swaps kept.

proc eco_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# Data cells of a path: instances whose output pin lies on the path and
# that are not clock cells (cells of the tree drive nets named clknet*).
# Registers count only where asked, for hold, where a slower launching
# register mends a path with no cell between two registers.
proc eco_path_cells {path {registers 0}} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[regexp {^(ICG|TAPCELL|FILLER)} $cell] || (!$registers && [regexp {^(SDF|DFF)} $cell])} {
      continue
    }
    if {[string match clknet* [get_full_name [get_nets -of_objects $pin]]]} {
      continue
    }
    lappend cells [get_full_name $inst]
  }
  return $cells
}

# Data cells of the failing paths of one check, as names: the path objects
# do not outlive a change of the netlist, so they are read before any swap
proc eco_failing_cells {delay scene {below 0.0}} {
  set cells {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $below -group_path_count 200 -endpoint_path_count 1] {
    lappend cells {*}[eco_path_cells $path [expr {$delay eq "min"}]]
  }
  return [lsort -unique $cells]
}

proc eco_swap {inst flavour} {
  lassign [eco_flavour [get_property $inst ref_name]] stem
  set target [get_lib_cells -quiet */${stem}${flavour}]
  if {$target eq ""} {
    return 0
  }
  replace_cell $inst [lindex $target 0]
  return 1
}

proc eco_vt_repair {hold_target {setup_margin 10.0} {rounds 20}} {
  set faster {R L L SL}
  set slower {SL L L R}
  set kept 0
  for {set round 0} {$round < $rounds} {incr round} {
    set setup [eco_worst max ss]
    set hold  [eco_worst_hold]
    if {$setup >= 0 && $hold >= $hold_target} {
      break
    }
    set swapped 0
    if {$setup < 0} {
      foreach name [eco_failing_cells max ss] {
        incr swapped [eco_try_swap [get_cells $name] $faster {[eco_worst_hold] >= min($hold, $hold_target)}]
      }
    }
    foreach scene {ff ss} {
      if {$hold >= $hold_target} {
        break
      }
      foreach name [eco_failing_cells min $scene $hold_target] {
        set inst [get_cells $name]
        if {[eco_cell_setup_slack $inst] < $setup_margin} {
          continue
        }
        incr swapped [eco_try_swap $inst $slower {[eco_worst max ss] >= min($setup, 0.0)}]
      }
    }
    incr kept $swapped
    puts [format "eco: Vt round %d, %d swaps, before it setup at SS %.1f ps, hold %.1f ps" $round $swapped $setup $hold]
    if {$swapped == 0} {
      break
    }
  }
  return $kept
}

proc eco_worst_hold {} {
  return [expr {min([eco_worst min ff], [eco_worst min ss])}]
}

# One swap along the given flavour map, kept if the condition still holds
# afterwards; returns 1 if kept
proc eco_try_swap {inst map condition} {
  set before [get_property $inst ref_name]
  lassign [eco_flavour $before] stem flavour
  if {$flavour eq "" || ![dict exists $map $flavour]} {
    return 0
  }
  if {![eco_swap $inst [dict get $map $flavour]]} {
    return 0
  }
  if {![uplevel 1 [list expr $condition]]} {
    replace_cell $inst [lindex [get_lib_cells */$before] 0]
    return 0
  }
  return 1
}

# Worst setup slack at SS through a cell's output pins, in ps
proc eco_cell_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
