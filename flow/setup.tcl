# ============================================================================
# setup.tcl: libraries, constraints and reports of a flow session
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Slow corner, 0.63 V and 100 C. The macros have a typical view only.
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Session procedures
# ----------------------------------------------------------------------------
source flow/slack_classes.tcl

proc open_stage {name} {
  global flow_dir platform
  if {[file extension $name] eq ".v"} {
    read_verilog $flow_dir/$name
    link_design aoraki_lu
  } else {
    read_db $flow_dir/$name
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
  read_constraints
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
}

# Any warning while the constraints are read, such as a name that matches
# nothing, stops the session.
proc read_constraints {} {
  rename ::sta::sta_warn ::sta::sta_warn_relaxed
  proc ::sta::sta_warn {id message} { ::sta::sta_error $id $message }
  set constraints flow/aoraki_lu.sdc
  if {[info exists ::env(FLOW_SDC)]} {
    set constraints $::env(FLOW_SDC)
  }
  set failed [catch {read_sdc $constraints} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_relaxed ::sta::sta_warn
  if {$failed} {
    error "constraints: $message"
  }
}

# New cells from repair and buffering get their supplies here
proc close_stage {name} {
  global flow_dir
  global_connect
  write_db $flow_dir/$name
}

# Repair may size a FIRM scan_en buffer onto a FIRM clock tree cell, and the
# legalizer moves neither (DPL-0033 on the first trial at 1111 ps). Those
# buffers are released for one legalization and fixed again after it.
proc legalize_placement {} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend released $inst
    }
  }
  detailed_placement
  foreach inst $released {
    $inst setPlacementStatus FIRM
  }
}

# Cell counts and the Vt mix of the standard cells, taps and fill aside
proc cell_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  return [list $total $area [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
}

# Unit of a path's end: the module path of its instance, or the port
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set parts [split [get_full_name [$pin instance]] /]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 end-1] /]
}

proc report_stage {stage} {
  global flow_dir
  set file $flow_dir/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $file
  report_checks -path_delay max -unconstrained -group_path_count 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file

  # Worst endpoints, one path each, with the units at both ends
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        incr depth
      }
    }
    lappend rows [format "%8.1f %4d  %-40s %-40s %s -> %s" [get_property $path_end slack] \
      $depth [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
  }
  set stream [open $flow_dir/reports/$stage.paths.rpt w]
  puts $stream [format "%8s %4s  %-40s %-40s %s" slack cells "start unit" "end unit" "start -> end"]
  puts $stream [join $rows \n]
  close $stream

  lassign [cell_mix] total area lvt rvt slvt
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0}]
  puts [format "\[stage\] %-16s cells %6d  area %8.1f um2  WNS %7.1f ps  TNS %9.1f ps  SLVT %4.1f%% (LVT %d RVT %d SLVT %d)" \
    $stage $total $area [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $slvt_share $lvt $rvt $slvt]
}

# Layout picture: the die, RAMs, pins and every cell coloured by lane group
proc save_picture {path} {
  global flow_dir
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set list $flow_dir/reports/[file rootname [file tail $path]].cells.txt
  set stream [open $list w]
  set die [$block getDieArea]
  puts $stream "die [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $stream "region [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set group  [$inst getGroup]
    if {[$master isBlock]} {
      set kind ram
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind tap
    } elseif {$group ne "NULL"} {
      set kind [$group getName]
    } else {
      set kind other
    }
    set bounds [$inst getBBox]
    puts $stream "$kind [expr {[$bounds xMin] / $units}] [expr {[$bounds yMin] / $units}] [expr {[$bounds xMax] / $units}] [expr {[$bounds yMax] / $units}]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $stream "pin [expr {[$box xMin] / $units - 0.3}] [expr {[$box yMin] / $units - 0.3}] [expr {[$box xMax] / $units + 0.3}] [expr {[$box yMax] / $units + 0.3}]"
      }
    }
  }
  close $stream
  exec klayout -zz -r flow/layout_image.py -rd input=$list -rd output=$path
  puts "picture: $path"
}
