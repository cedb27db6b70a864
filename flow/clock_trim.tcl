# ============================================================================
# clock_trim.tcl: clock skew trim on the routed database by Vt swaps
# ============================================================================
# The specification's skew (section 6.2) is the latest late less the
# earliest early clock arrival over all flip-flops, at most 40 ps at every
# corner. The tree is built on placement estimates; the detailed routes
# move its arrivals by several ps. This session reads the routed database
# with its extracted parasitics at SS, as scripts/check_clocks.tcl does
# (constraints/func.sdc, on-chip variation derates removed), and swaps
# clock buffers, inverters and clock gates between Vt flavours of one
# footprint: a cell above the latest flip-flop one flavour faster (R to L,
# L to SL), a cell above the earliest one flavour slower (SL to L, L to R).
# A swap keeps the cell's pins, location and wires, so no routing changes.
# A cell is tried only if no RAM clock pin lies below it, and a swap is kept
# only if it lowers the skew. Cells high in the tree move the most
# flip-flops and are tried first. The swaps are written to TRIM_OUT, one
# "instance master" line each, and the session that edits the database
# applies them (flow/eco.tcl); with the skew at or under TRIM_TARGET the
# list is empty.
#
#   FLOW_DIR=... PLATFORM_DIR=... NUM_CORES=... FLOW_DONT_USE=... \
#   TRIM_DB=<routed .odb in FLOW_DIR> TRIM_SPEF=<.spef> TRIM_OUT=<list> \
#   [TRIM_TARGET=36] openroad -no_init -no_splash -exit flow/clock_trim.tcl

set ::env(FLOW_SDC) constraints/func.sdc
source flow/setup.tcl
set ::clock_tree_built 1

set target 36.0
if {[info exists ::env(TRIM_TARGET)]} {
  set target $::env(TRIM_TARGET)
}
set max_swaps 60

open_stage $::env(TRIM_DB)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(TRIM_SPEF)

# ----------------------------------------------------------------------------
# The tree: clock cells and the flip-flops below each
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  error "clock_trim: no port clk"
}

# parent(cell) is the clock cell that drives the cell's clock input; below
# is the list of flip-flop clock pins under a cell; ram marks a cell with a
# RAM clock pin below it
array set parent {}
array set sinks_of {}
array set has_ram {}
array set depth {}
set flops {}
set order {}

proc clock_cell {master} {
  regexp {^(BUF|HB|INV|CKINV|ICG)} $master
}

proc visit {net cell level} {
  global parent flops order depth has_ram
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend flops [list "$name/[[$iterm getMTerm] getName]" $cell]
    } elseif {[string match fake* $master]} {
      set has_ram($cell) 1
    } elseif {[clock_cell $master]} {
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set parent($name) $cell
      set depth($name) $level
      lappend order $name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          visit [$output getNet] $name [expr {$level + 1}]
        }
      }
    }
  }
}
visit [$clock_port getNet] "" 0

# Flip-flops below each cell, and RAM marks carried up to the root
foreach entry $flops {
  lassign $entry pin cell
  while {$cell ne ""} {
    lappend sinks_of($cell) $pin
    set cell $parent($cell)
  }
}
foreach cell [array names has_ram] {
  set up $parent($cell)
  while {$up ne ""} {
    set has_ram($up) 1
    set up $parent($up)
  }
}
puts [format "clock_trim: %d clock cells, %d flip-flop clock pins, %d cells with a RAM below" \
  [llength $order] [llength $flops] [array size has_ram]]

# ----------------------------------------------------------------------------
# Arrivals and skew
# ----------------------------------------------------------------------------
proc arrivals {} {
  global flops
  set late {}
  set early {}
  foreach entry $flops {
    set pin [get_pins [lindex $entry 0]]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

proc skew_state {} {
  global flops
  lassign [arrivals] late early
  set latest -1e9
  set earliest 1e9
  set i 0
  foreach l $late e $early {
    if {$l > $latest} {
      set latest $l
      set latest_pin [lindex $flops $i 0]
      set latest_cell [lindex $flops $i 1]
    }
    if {$e < $earliest} {
      set earliest $e
      set earliest_pin [lindex $flops $i 0]
      set earliest_cell [lindex $flops $i 1]
    }
    incr i
  }
  return [dict create skew [expr {$latest - $earliest}] latest $latest earliest $earliest \
    latest_pin $latest_pin latest_cell $latest_cell earliest_pin $earliest_pin earliest_cell $earliest_cell]
}

# Cells from the given one up to the root, highest first
proc ancestors {cell} {
  global parent
  set chain {}
  while {$cell ne ""} {
    set chain [linsert $chain 0 $cell]
    set cell $parent($cell)
  }
  return $chain
}

proc flavour_target {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set map [dict get {faster {R L L SL} slower {SL L L R}} $direction]
  if {![dict exists $map $flavour]} {
    return ""
  }
  set target [get_lib_cells -quiet */${stem}[dict get $map $flavour]]
  if {$target eq ""} {
    return ""
  }
  return [get_name [lindex $target 0]]
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------
set state [skew_state]
set skew_before [dict get $state skew]
puts [format "clock_trim: before, skew %.1f ps at SS (latest %.1f ps at %s, earliest %.1f ps at %s); target %.1f ps" \
  $skew_before [dict get $state latest] [dict get $state latest_pin] \
  [dict get $state earliest] [dict get $state earliest_pin] $target]

array set tried {}
set swaps {}
while {[dict get $state skew] > $target && [llength $swaps] < $max_swaps} {
  set kept 0
  foreach {side direction} {latest_cell faster earliest_cell slower} {
    foreach cell [ancestors [dict get $state $side]] {
      if {[info exists tried($cell,$direction)] || [info exists has_ram($cell)]} {
        continue
      }
      set tried($cell,$direction) 1
      set inst [get_cells $cell]
      set old [get_property $inst ref_name]
      set new [flavour_target $old $direction]
      if {$new eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$new] 0]
      set after [skew_state]
      if {[dict get $after skew] < [dict get $state skew] - 0.1} {
        puts [format "clock_trim: %s %s -> %s (%d flip-flops below), skew %.1f -> %.1f ps" $cell $old $new \
          [llength $sinks_of($cell)] [dict get $state skew] [dict get $after skew]]
        lappend swaps [list $cell $new $old]
        set state $after
        set kept 1
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
    }
    if {$kept} {
      break
    }
  }
  if {!$kept} {
    break
  }
}

set out [open $::env(TRIM_OUT) w]
foreach swap $swaps {
  puts $out "[lindex $swap 0] [lindex $swap 1]"
}
close $out
puts [format "clock_trim: after, skew %.1f ps at SS (latest %.1f ps at %s, earliest %.1f ps at %s), %d swaps" \
  [dict get $state skew] [dict get $state latest] [dict get $state latest_pin] \
  [dict get $state earliest] [dict get $state earliest_pin] [llength $swaps]]
if {[dict get $state skew] > $target} {
  puts "clock_trim: the target is not reached"
}
