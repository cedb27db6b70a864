# ============================================================================
# cts_balance.tcl: procedures that build and balance the clock tree by levels
# ============================================================================
#
# Sourced by cts.tcl. The terms used here:
#   top sink   a clock pin that the top tree drives: a clock gate's clock
#              input, a free group buffer's input or a RAM buffer's input
#   D          the delay from a top sink to the mean clock arrival at the
#              flip-flops below it (for a RAM buffer: to its RAM clock pins,
#              plus the planned lead of the RAMs)
#   level      the number of top tree buffers from the clock port to a top
#              sink, the root buffer included
#   target     the planned mean clock arrival at every flip-flop
# Times are late rising arrivals at the slow corner on placement parasitics,
# in ps; distances are in database units.

namespace eval clock_tree {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Wire capacitance of clock nets on M5 (fF/um, flow/setup.tcl's platform
  # figures) for choosing a buffer size
  variable wire_cap 0.172
  # Buffers made here: instance -> {name role}
  variable made [dict create]
  # Flip-flops and clock gates on the tree: instance name -> 1
  variable flops [dict create]
  variable gates [dict create]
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
  set result {}
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [dict exists $::clock_tree::flops [$inst getName]]} {
    return [list $iterm]
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [loads $net] {
    lappend result {*}[sinks_below $load]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Placement groups: recursive bisection at the median of the wider side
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

# Estimated load of a group seen from (x, y): pin capacitance and a
# rectilinear star of wire, in fF
proc clock_tree::load_estimate {iterms x y} {
  variable dbu
  variable wire_cap
  set cap 0.0
  set wire 0.0
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set port [get_property $pin lib_pin_name]
    set lib [get_lib_cells */[[[$iterm getInst] getMaster] getName]]
    set cap [expr {$cap + [get_property [lindex [get_lib_pins [get_full_name [lindex $lib 0]]/$port] 0] capacitance]}]
    lassign [location $iterm] px py
    set wire [expr {$wire + (abs($px - $x) + abs($py - $y)) / double($dbu)}]
  }
  return [expr {$cap + $wire_cap * $wire}]
}

# Smallest buffer whose load limit (fF) covers the load
proc clock_tree::buffer_for {load sizes} {
  foreach {cell limit} $sizes {
    if {$load <= $limit} {
      return $cell
    }
  }
  return [lindex $sizes end-1]
}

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

# ----------------------------------------------------------------------------
# The tree's nets
# ----------------------------------------------------------------------------
# Nets that buffers drive below a net, down to the first pin that is no
# buffer: a dict net -> {depth parent}, the given net at depth 0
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

# Cells of the clock network below a net: buffers and clock gates, down to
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

# Arrival at a net: at its driver's output pin
proc clock_tree::net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [arrival $driver]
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

# Planned time of a top sink: the mean arrival at the flip-flops below it,
# or at a RAM buffer's RAM clock pins plus the RAM's own clock insertion
# and the planned lead (the sink's offset)
proc clock_tree::finish_time {sink} {
  return [expr {[mean_arrival [dict get $sink below]] + [dict get $sink offset]}]
}

# A RAM's clock insertion from its Liberty view: the max_clock_tree_path
# timing of its clock pins. Views without one count from the pin (0 ps);
# a view with one stops the run, since it is not read here.
proc clock_tree::ram_insertion {ram} {
  set cell [get_cells [$ram getName]]
  set lib_cell [get_lib_cells -of_objects $cell]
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
# Delay pads and leaf trimming
# ----------------------------------------------------------------------------
# Trials: candidates is a list of cells with one input capacitance, buffers
# a dict instance -> measure command. Every buffer takes each candidate in
# turn; each then keeps the candidate whose measure came closest to the
# target, among those that kept the slew at its loads within slew_limit.
proc clock_tree::trial {buffers candidates target slew_limit} {
  set results [dict create]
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
      if {$slew <= $slew_limit} {
        dict lappend results $inst [list $cell [expr {abs([{*}$measure] - $target)}]]
      }
    }
  }
  set changed 0
  dict for {inst measure} $buffers {
    if {![dict exists $results $inst]} {
      set best [lindex $candidates end]
    } else {
      set best [lindex [lsort -real -index 1 [dict get $results $inst]] 0 0]
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Clock buffers by role, and the clock arrivals at the flip-flops and RAM
# clock pins, written to a file and the log
proc clock_tree::report {path root_net top_sinks} {
  variable made
  variable flops
  set lines {}
  # Buffers in the clock network: below the root net through buffers and
  # clock gates
  set roles [dict create]
  dict for {inst entry} $made {
    dict set roles [[$inst getMaster] getName]/[$inst getName] [lindex $entry 1]
  }
  set counts [dict create]
  set cells [dict create]
  set pending [list $root_net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [loads $net] {
      set inst [$load getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set output [output_net $inst]
      if {[is_buffer $inst]} {
        set key [[$inst getMaster] getName]/[$inst getName]
        if {[dict exists $roles $key]} {
          set role [dict get $roles $key]
        } elseif {$output eq "NULL"} {
          set role "tree builder, dummy load"
        } else {
          set role "tree builder"
        }
        dict incr counts $role
        dict incr cells [[$inst getMaster] getName]
      }
      if {$output ne "NULL" && ![[$inst getMaster] isBlock] && ![dict exists $flops [$inst getName]]} {
        lappend pending $output
      }
    }
  }
  set total 0
  dict for {role count} $counts {
    incr total $count
  }
  lappend lines "Clock buffers: $total"
  foreach role [lsort [dict keys $counts]] {
    lappend lines [format "  %-28s %5d" $role [dict get $counts $role]]
  }
  lappend lines "Clock buffer cells:"
  foreach cell [lsort [dict keys $cells]] {
    lappend lines [format "  %-28s %5d" $cell [dict get $cells $cell]]
  }
  # Arrivals
  set groups [dict create]
  set ram_pins {}
  foreach sink $top_sinks {
    foreach iterm [dict get $sink below] {
      if {[dict get $sink kind] eq "ram"} {
        lappend ram_pins $iterm
      } else {
        dict lappend groups [dict get $sink kind] [arrival $iterm]
      }
    }
  }
  set all [concat {*}[dict values $groups]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  lappend lines "Clock arrivals (late, rising), at the session's corner and parasitics:"
  foreach {kind label} {gate "gated flip-flops" free "free flip-flops"} {
    set values [lsort -real [dict get $groups $kind]]
    lappend lines [format "  %-18s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
      [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
  }
  set values [lsort -real $all]
  lappend lines [format "  %-18s %5d  min %6.1f  mean %6.1f  max %6.1f ps, spread %.1f ps" "all flip-flops" \
    [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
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
