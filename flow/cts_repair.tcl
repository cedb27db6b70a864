# ============================================================================
# cts_repair.tcl: setup and hold repair with propagated clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# SS for setup and FF for hold, in one session
source flow/corners.tcl

open_stage 4_1_cts.odb
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_2_cts_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Global routing reads the reciprocal's remainder paths about 57 ps slower
# than placement does (55 and 59 ps in the two runs of
# runs/routing_and_signoff.rst), so setup is repaired to a 60 ps margin here.
repair_timing -setup -setup_margin 60 -repair_tns 100 -verbose
# The cells before hold repair, so that the hold buffers can be counted by
# the endpoints that they serve (report below)
set before_hold [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_hold $inst 1
}
repair_timing -hold -hold_margin 10 -verbose
legalize_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set file $flow_dir/reports/4_2_cts_repair.clock.rpt
report_clock_skew -setup -scenes ss > $file
report_clock_skew -hold -scenes ff >> $file
report_clock_latency -scenes ss >> $file
report_clock_latency -scenes ff >> $file
# Clock arrivals of free and gated registers and of the RAMs. The skew
# report above also counts the clock gates' own clock pins as sinks. A
# register is gated when its clock, followed back through buffers, comes
# from a clock gate.
proc clock_source_kind {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return free
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return free
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      return gated
    }
    if {![get_property $cell is_buffer]} {
      return free
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set macros [::clock_arrival::macros]
set arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  if {[[[$pin instance] cell] name] in $macros} {
    set kind ram
  } else {
    set kind [clock_source_kind $pin]
  }
  dict for {corner time} $corners {
    dict lappend arrivals "$corner $kind" [sta::time_sta_ui $time]
  }
}
set stream [open $flow_dir/reports/4_2_cts_repair.arrival.rpt w]
puts $stream [format "%-6s %-6s %6s %8s %8s %8s %8s" corner sinks count min mean max spread]
foreach key [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $stream [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $stream
puts [exec cat $flow_dir/reports/4_2_cts_repair.arrival.rpt]

# Hold buffers by the endpoints that they feed, through other hold buffers:
# RAM inputs, scan inputs (SI) of flip-flops, or other (functional) pins.
# A buffer whose endpoints are of more than one class counts as mixed.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc hold_endpoints {inst added} {
  set result {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $added [$iterm getInst]]} {
      lappend result {*}[hold_endpoints [$iterm getInst] $added]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend result "RAM inputs"
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend result "scan inputs"
    } else {
      lappend result "functional"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend result "functional"
  }
  return [lsort -unique $result]
}
set added [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before_hold $inst]} {
    dict set added $inst 1
  }
}
set classes [dict create]
dict for {inst one} $added {
  set kinds [hold_endpoints $inst $added]
  dict incr classes [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed: [join $kinds {, }]"}]
}
set stream [open $flow_dir/reports/4_2_cts_repair.hold_buffers.rpt w]
puts $stream "hold buffers: [dict size $added]"
foreach class [lsort [dict keys $classes]] {
  puts $stream [format "  %-40s %6d" $class [dict get $classes $class]]
}
close $stream
puts [exec cat $flow_dir/reports/4_2_cts_repair.hold_buffers.rpt]

set file $flow_dir/reports/4_2_cts_repair.hold.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > $file
report_wns -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
foreach {corner delay} {ss max ff min} {
  set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "worst %s slack at %s: %.1f ps" $delay $corner [get_property $worst slack]]
}

report_stage 4_2_cts_repair
report_slack_classes 4_2_cts_repair
close_stage 4_2_cts_repair.odb
