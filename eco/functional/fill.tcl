# ============================================================================
# fill.tcl: filler cells back around the functional ECO
# ============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
open_stage 2_timing.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Cells by row, sorted by their left edge
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    error "fill: [$inst getName] is a filler cell before the fill"
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
    dict lappend rows $y [list [$box xMin] [$box xMax]]
  }
}
dict for {y cells} $rows {
  dict set rows $y [lsort -integer -index 0 $cells]
}

# Each filler cell of release 2.1 goes back where it was unless a cell
# now covers its place; the gaps left are filled anew.
set restored 0
set dropped {}
set stream [open $flow_dir/fill.txt]
foreach entry [split [read $stream] \n] {
  if {$entry eq ""} {
    continue
  }
  lassign $entry name master x y orient
  set cell [$db findMaster $master]
  set x1 [expr {$x + [$cell getWidth]}]
  set clear 1
  if {[dict exists $rows $y]} {
    set cells [dict get $rows $y]
    set index [lsearch -bisect -integer -index 0 $cells $x1]
    for {set i $index} {$i >= 0} {incr i -1} {
      lassign [lindex $cells $i] left right
      if {$left >= $x1} {
        continue
      }
      if {$right > $x} {
        set clear 0
      }
      break
    }
  }
  if {!$clear} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream

set fillers {}
foreach flavour {L R SL} {
  foreach name {FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix FECO_FILLER_ $fillers
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if {[string match FECO_FILLER_* [$inst getName]]} {
    incr added
  }
}
set stream [open $flow_dir/reports/6_1_fill.dropped.txt w]
puts $stream [join $dropped \n]
close $stream
puts "fill: $restored filler cells of release 2.1 back in place, [llength $dropped] under other cells, $added new"

close_stage 6_1_fill.odb
