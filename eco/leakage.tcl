# ============================================================================
# leakage.tcl: leakage ECO, cells moved to a higher Vt where slack allows
# ============================================================================
# Starts from the closed, routed database and its extracted parasitics, in
# functional mode, with setup judged at SS and hold at FF. In ASAP7 the
# flavours of a cell share footprint and pins, so a swap of master changes
# no placement and no wire.
#
# Cells that the swap may touch: standard cells with an SLVT or LVT master
# and a twin of the next flavour, none of whose pins is in a clock network.
# Clock buffers, clock gates, clock loads, flip-flops and RAM macros all
# have a pin on a clock net, so the tree and its sinks keep their masters
# and the clock arrivals do not move.
#
# Two steps, SLVT to LVT and then LVT to RVT. In each, the worst setup slack
# through each cell (at any pin of its outputs) is read, and the cells whose
# slack exceeds the setup margin by a threshold are swapped together. The
# thresholds fall from 300 ps to 2 ps, so the cells with most slack go
# first. After each batch the timing is updated incrementally and judged:
#   - setup at SS and hold at FF: no endpoint under its margin that was not
#     under it at the start, and none that was under it loses slack;
#   - maximum slew and capacitance: no new violation, none worse.
# Where a batch breaks a check, its cells on the worst path to each failing
# endpoint are put back (or, where none is on that path, its cells that
# load the path's nets or drive, up to three cells back, the other inputs
# of its cells; for a slew or capacitance violation, those on the pin's
# net and up to four cells back), and the batch is judged again. Where
# nothing can be pointed at, the whole batch is put back. A cell put back
# twice stays where it is for the rest of the step.
#
# Scan shift mode is not loaded here: OpenSTA ended with a segmentation
# fault when a second mode's constraints were read into this session (both
# files set port delays against a register's clock pin). eco/check.tcl
# judges the list in both modes, a corner at a time, and eco/write.tcl
# writes the database.
#
# Output: $ECO_DIR/swaps.func.tsv, the list of swaps, and
# $ECO_DIR/reports/leakage_batches.txt, a line per batch.

source eco/session.tcl

set started [clock seconds]
set mode func
set checks [eco::checks ss ff]
eco::open_session $mode {ss ff} $eco::start

proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

puts "eco: setup margin $eco::setup_margin ps at SS, hold margin $eco::hold_margin ps at FF"
puts "eco: before: [eco::slack_line $checks]"
set state [eco::baseline $checks]
foreach check $checks {
  set name [lindex $check 0]
  puts "eco: before: [dict size [dict get $state $name]] endpoints under the $name limit of [lindex $check 3] ps"
}
puts "eco: before: [dict size [dict get $state electrical]] slew and capacitance violations"

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
set db [ord::get_db]
set candidates [dict create]
set skipped [dict create]
proc skip {reason} {
  dict incr ::skipped $reason
}
dict for {name inst} $eco::instances {
  set master [get_property $inst ref_name]
  set parts [eco::flavour $master]
  if {![llength $parts]} {
    continue
  }
  lassign $parts base flavour
  if {$flavour eq "R"} {
    continue
  }
  if {[string match TAPCELL* $base] || [string match FILLER* $base] || [string match DECAP* $base]} {
    continue
  }
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    skip "dont_touch"
    continue
  }
  set outputs {}
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      set clocked 1
      break
    }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  if {$clocked} {
    skip "pin on a clock net"
    continue
  }
  if {![llength $outputs]} {
    skip "no output"
    continue
  }
  # Every higher flavour must exist in Liberty and LEF with the same size
  set twins 1
  set width [[$db findMaster $master] getWidth]
  foreach next [expr {$flavour eq "SL" ? {L R} : {R}}] {
    set twin ${base}_ASAP7_75t_$next
    set view [$db findMaster $twin]
    if {$view eq "NULL" || [$view getWidth] != $width || ![llength [get_lib_cells -quiet */$twin]]} {
      set twins 0
    }
  }
  if {!$twins} {
    skip "no twin of a higher Vt"
    continue
  }
  dict set candidates $name [list $base $flavour $master $outputs]
}
puts "eco: [dict size $candidates] cells may be swapped ([elapsed] s)"
dict for {reason count} $skipped {
  puts "eco: $count SLVT and LVT cells left alone: $reason"
}

# ----------------------------------------------------------------------------
# Swap by slack
# ----------------------------------------------------------------------------
set thresholds {300 200 150 100 70 50 35 25 18 12 8 5 3 2}
set swaps [dict create]
set log [open $eco::dir/reports/leakage_batches.txt w]
puts $log [format "%-6s %9s %7s %8s %6s %6s %8s  %s" step threshold cells reverted rounds kept seconds "violations met (check:count, over the rounds)"]

foreach {from to} {SL L L R} {
  set rejected [dict create]
  foreach threshold $thresholds {
    set batch_started [clock seconds]
    set bound [expr {$eco::setup_margin + $threshold}]
    set batch [dict create]
    dict for {name candidate} $candidates {
      lassign $candidate base flavour master outputs
      if {$flavour ne $from} {
        continue
      }
      if {[dict exists $rejected $name] && [dict get $rejected $name] >= 2} {
        continue
      }
      set slack 1e30
      foreach pin $outputs {
        # An unconstrained pin has no finite slack
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
      if {$slack >= $bound} {
        dict set batch $name 1
      }
    }
    if {![dict size $batch]} {
      continue
    }
    set tried [dict size $batch]
    dict for {name _} $batch {
      lassign [dict get $candidates $name] base
      eco::swap [dict get $eco::instances $name] ${base}_ASAP7_75t_$to
    }

    set reverted 0
    set rounds 0
    set causes [dict create]
    while {1} {
      set found [eco::violations $checks $state]
      if {![llength $found]} {
        break
      }
      incr rounds
      foreach violation $found {
        dict incr causes [lindex $violation 0]
      }
      set culprits [eco::culprits $found $batch]
      if {![llength $culprits] || $rounds > 30} {
        # Nothing to point at, or no end in sight: the whole batch goes back
        foreach violation [lrange $found 0 4] {
          lassign $violation name key slack
          set start [expr {[dict exists $state $name $key] ? [dict get $state $name $key] : "-"}]
          puts "eco: batch put back whole: $name $key now $slack, at the start $start"
        }
        set culprits [dict keys $batch]
      }
      foreach name $culprits {
        lassign [dict get $candidates $name] base
        eco::swap [dict get $eco::instances $name] ${base}_ASAP7_75t_$from
        dict unset batch $name
        dict incr rejected $name
        incr reverted
      }
      if {![dict size $batch]} {
        set found [eco::violations $checks $state]
        if {[llength $found]} {
          error "eco: [llength $found] violations remain with the batch put back, first: [lindex $found 0]"
        }
        break
      }
    }

    dict for {name _} $batch {
      lassign [dict get $candidates $name] base flavour master outputs
      set start [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $master}]
      dict set swaps $name [list $start ${base}_ASAP7_75t_$to]
      dict set candidates $name [list $base $to ${base}_ASAP7_75t_$to $outputs]
    }
    set why [join [lmap {cause count} $causes {string cat $cause : $count}] " "]
    set line [format "%-6s %9s %7d %8d %6d %6d %8d  %s" $from>$to $threshold $tried $reverted $rounds [dict size $batch] [expr {[clock seconds] - $batch_started}] $why]
    puts $log $line
    flush $log
    puts "eco: $line"
  }
}
close $log

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set counts [dict create]
dict for {name masters} $swaps {
  lassign $masters start now
  dict incr counts "[lindex [eco::flavour $start] 1] to [lindex [eco::flavour $now] 1]"
}
dict for {kind count} $counts {
  puts "eco: swapped $kind: $count"
}
puts "eco: after: [eco::slack_line $checks]"
set found [eco::violations $checks $state]
if {[llength $found]} {
  error "eco: [llength $found] violations after the swaps, first: [lindex $found 0]"
}
eco::write_swaps $eco::dir/swaps.func.tsv $swaps
puts "eco: [dict size $swaps] swaps written to $eco::dir/swaps.func.tsv ([elapsed] s)"
