# ============================================================================
# cts_balance.tcl: procedures that build and balance the clock tree
# ============================================================================
#
# Sourced by cts.tcl, after the database is open. Terms:
#   top sink     a pin that the top tree drives: a clock gate's clock input,
#                a free group buffer's input or a RAM buffer's input
#   finish time  of a top sink: when the flip-flops below it see the clock
#                edge (see finish_time), or for a RAM buffer when its RAM
#                pins do, plus how much earlier they are planned to be
#   target       the finish time planned for every top sink
# Times are nominal (no derates) rising arrivals, in ps, at the session's
# corner and parasitics; distances are in database units.

namespace eval clock_tree {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Wire capacitance of clock nets on M5 (fF/um, the platform's setRC.tcl),
  # for choosing a buffer size
  variable wire_cap 0.172
  # Buffers made here: instance -> {name role}
  variable made [dict create]
  # Flip-flops and clock gates of the clock: instance name -> 1
  variable flops [dict create]
  variable gates [dict create]
  # Half the typical gap between late and early clock arrival (ps)
  variable half_gap 0.0
}

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------
proc clock_tree::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_tree::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_tree::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no input"
}

proc clock_tree::is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

proc clock_tree::location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Loads of a net that are inputs
proc clock_tree::loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Flip-flop clock pins below a pin, through buffers and clock gates; RAM
# clock pins count as well
proc clock_tree::sinks_below {iterm} {
  variable flops
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [dict exists $flops [$inst getName]]} {
    return [list $iterm]
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  set result {}
  foreach load [loads $net] {
    lappend result {*}[sinks_below $load]
  }
  return $result
}

# Nets that buffers drive below a net, down to the first pin that is no
# buffer's: a dict net -> {depth parent}, the given net at depth 0
proc clock_tree::tree_nets {net} {
  set result [dict create $net [list 0 NULL]]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending here]
    set depth [lindex [dict get $result $here] 0]
    foreach load [loads $here] {
      set inst [$load getInst]
      if {![is_buffer $inst]} {
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL"} {
        continue
      }
      dict set result $output [list [expr {$depth + 1}] $here]
      lappend pending $output
    }
  }
  return $result
}

# Cells of the clock network below a net, buffers and clock gates, down to
# the flip-flops and RAMs
proc clock_tree::tree_cells {net} {
  variable flops
  set result {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending here]
    foreach load [loads $here] {
      set inst [$load getInst]
      if {[dict exists $seen $inst] || [[$inst getMaster] isBlock] || [dict exists $flops [$inst getName]]} {
        continue
      }
      dict set seen $inst 1
      lappend result $inst
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Groups by place: recursive bisection at the median of the wider side
# ----------------------------------------------------------------------------
# items: lists whose elements 1 and 2 are x and y
proc clock_tree::bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

proc clock_tree::centroid {items} {
  set sx 0
  set sy 0
  foreach item $items {
    incr sx [lindex $item 1]
    incr sy [lindex $item 2]
  }
  set n [llength $items]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Estimated load of pins seen from (x, y): their Liberty capacitance and a
# rectilinear star of wire, in fF
proc clock_tree::load_estimate {iterms x y} {
  variable dbu
  variable wire_cap
  set cap 0.0
  set wire 0.0
  foreach iterm $iterms {
    set lib_cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    set lib_pin [lindex [get_lib_pins [get_full_name $lib_cell]/[[$iterm getMTerm] getName]] 0]
    set cap [expr {$cap + [get_property $lib_pin capacitance]}]
    lassign [location $iterm] px py
    set wire [expr {$wire + (abs($px - $x) + abs($py - $y)) / double($dbu)}]
  }
  return [expr {$cap + $wire_cap * $wire}]
}

# Smallest buffer whose load limit covers the load; sizes: cell, limit (fF)
proc clock_tree::buffer_for {load sizes} {
  foreach {cell limit} $sizes {
    if {$load <= $limit} {
      return $cell
    }
  }
  return [lindex $sizes end-1]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# A buffer between a net and some of its loads. insert_buffer appends a
# number to the names; name_made gives the names asked for at the end.
proc clock_tree::insert {net iterms cell x y name role} {
  variable dbu
  variable made
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
  }
  set inst [sta::sta_to_db_inst [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name net_$name]]
  dict set made $inst [list $name $role]
  return $inst
}

# Remove a buffer that drives nothing, and its output net
proc clock_tree::remove_unloaded {inst} {
  variable made
  set output [output_net $inst]
  if {$output ne "NULL" && [llength [loads $output]] > 0} {
    error "clock_tree: [$inst getName] still drives [llength [loads $output]] pins"
  }
  set name [$inst getName]
  dict unset made $inst
  delete_instance [get_cells $name]
  if {$output ne "NULL"} {
    delete_net [get_nets [$output getName]]
  }
}

# The names asked for, on the buffers made here and their output nets. A
# rename in the middle of the work upsets the parasitic estimate, so this
# is done last.
proc clock_tree::name_made {} {
  variable made
  dict for {inst entry} $made {
    lassign $entry name role
    $inst rename $name
    set net [output_net $inst]
    if {$net ne "NULL"} {
      $net rename net_$name
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc clock_tree::arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc clock_tree::mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Finish time of a top sink. Sign-off's skew runs from the earliest early
# arrival to the latest late one, and early arrivals trail late ones by 5
# to 8% (Liberty gives smaller pin capacitances for early timing), more on
# some paths than on others. So for flip-flops the finish time is the mean
# over them of the middle of each one's early and late arrival, plus
# half_gap so that it reads as the typical late arrival. For a RAM buffer
# it is the mean late arrival at its RAM clock pins plus the sink's offset
# (the RAM's own clock insertion, and how much earlier its pins are
# planned to be).
proc clock_tree::finish_time {sink} {
  variable half_gap
  set iterms [dict get $sink below]
  if {[dict get $sink kind] eq "ram"} {
    return [expr {[mean_arrival $iterms] + [dict get $sink offset]}]
  }
  set sum 0.0
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / (2.0 * [llength $iterms]) + $half_gap}]
}

# Half the median gap between late and early arrival at some pins
proc clock_tree::measure_half_gap {iterms} {
  variable half_gap
  set gaps {}
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    lappend gaps [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  }
  set half_gap [expr {[lindex [lsort -real $gaps] [expr {[llength $gaps] / 2}]] / 2.0}]
  return $half_gap
}

# A RAM's clock insertion from its Liberty view: the max_clock_tree_path
# timing of its clock pins. A view without one counts from the pin (0 ps);
# a view with one stops the run, since it is not read here.
proc clock_tree::ram_insertion {ram} {
  set lib_cell [get_lib_cells -of_objects [get_cells [$ram getName]]]
  set library [get_libs [lindex [split [get_full_name $lib_cell] /] 0]]
  set path [get_property $library filename]
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {[regexp {(max|min)_clock_tree_path} $text]} {
    error "clock_tree: $path has a clock tree path; read its insertion into the RAM's offset"
  }
  return [list 0.0 $path]
}

# ----------------------------------------------------------------------------
# Cell trials
# ----------------------------------------------------------------------------
# A changed cell leaves the parasitic estimate of its nets stale until the
# next estimate, so cells are chosen by trials. buffers: a dict instance ->
# measure command; candidates: cells of one input capacitance, so that no
# buffer's choice moves another's measure. Every buffer takes each
# candidate in turn, the parasitics are estimated, and each buffer's
# measure is read; each then keeps the candidate whose measure came
# closest to the target, among those that kept the slew at its loads within
# slew_limit (or, if none did, the one with the least slew).
proc clock_tree::trial {buffers candidates target slew_limit} {
  set results [dict create]
  set slews [dict create]
  foreach cell $candidates {
    set master [[ord::get_db] findMaster $cell]
    dict for {inst measure} $buffers {
      $inst swapMaster $master
    }
    estimate_parasitics -placement
    dict for {inst measure} $buffers {
      set slew 0.0
      foreach load [loads [output_net $inst]] {
        set slew [expr {max($slew, [get_property [sta_pin $load] slew_max_rise])}]
      }
      dict lappend slews $inst [list $cell $slew]
      if {$slew <= $slew_limit} {
        dict lappend results $inst [list $cell [expr {abs([{*}$measure] - $target)}]]
      }
    }
  }
  dict for {inst measure} $buffers {
    if {[dict exists $results $inst]} {
      set best [lindex [lsort -real -index 1 [dict get $results $inst]] 0 0]
    } else {
      set best [lindex [lsort -real -index 1 [dict get $slews $inst]] 0 0]
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Clock buffers by role and cell, and the clock arrivals at the flip-flops
# and RAM clock pins, to a file and the log
proc clock_tree::report {path root_net top_sinks} {
  variable made
  variable flops
  set lines {}
  set roles [dict create]
  dict for {inst entry} $made {
    dict set roles $inst [lindex $entry 1]
  }
  set counts [dict create]
  set cells [dict create]
  foreach inst [tree_cells $root_net] {
    if {![is_buffer $inst]} {
      continue
    }
    if {[dict exists $roles $inst]} {
      set role [dict get $roles $inst]
    } elseif {[output_net $inst] eq "NULL"} {
      set role "tree builder, dummy load"
    } else {
      set role "tree builder"
    }
    dict incr counts $role
    dict incr cells [[$inst getMaster] getName]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  lappend lines "Clock buffers: $total"
  foreach role [lsort [dict keys $counts]] {
    lappend lines [format "  %-28s %5d" $role [dict get $counts $role]]
  }
  lappend lines "Clock buffer cells:"
  foreach cell [lsort [dict keys $cells]] {
    lappend lines [format "  %-28s %5d" $cell [dict get $cells $cell]]
  }
  set groups [dict create]
  set early {}
  set ram_pins {}
  foreach sink $top_sinks {
    foreach iterm [dict get $sink below] {
      if {[dict get $sink kind] eq "ram"} {
        lappend ram_pins $iterm
      } else {
        dict lappend groups [dict get $sink kind] [arrival $iterm]
        lappend early [get_property [sta_pin $iterm] arrival_min_rise]
      }
    }
  }
  set all [concat {*}[dict values $groups]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  lappend lines "Clock arrivals (rising, no derates) at the session's corner and parasitics:"
  foreach {kind label} {gate "gated flip-flops" free "free flip-flops"} {
    set values [lsort -real [dict get $groups $kind]]
    lappend lines [format "  %-18s %5d  late min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
      [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
  }
  set values [lsort -real $all]
  set earliest [tcl::mathfunc::min {*}$early]
  lappend lines [format "  %-18s %5d  late min %6.1f  mean %6.1f  max %6.1f ps" "all flip-flops" \
    [llength $values] [lindex $values 0] $mean [lindex $values end]]
  lappend lines [format "  skew %.1f ps (latest late %.1f less earliest early %.1f); late arrivals alone %.1f ps" \
    [expr {[lindex $values end] - $earliest}] [lindex $values end] $earliest [expr {[lindex $values end] - [lindex $values 0]}]]
  foreach iterm $ram_pins {
    set time [arrival $iterm]
    lappend lines [format "  RAM %-40s %6.1f ps, %+5.1f ps from the flip-flop mean" \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $time [expr {$time - $mean}]]
  }
  set stream [open $path w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}
