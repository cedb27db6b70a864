# ============================================================================
# session.tcl: timing session of the leakage ECO, shared by its scripts
# ============================================================================
# One mode per session (constraints/func.sdc or constraints/shift.sdc), with
# one or more of the corners SS, TT and FF, each with its own Liberty and
# the extracted parasitics of the routed database read for it. The analysis
# is set up as sign-off sets up its own: propagated clocks, on-chip
# variation, recovery, removal and clock gating checks.
#
# Environment (set by eco/eco.mk):
#   ECO_DIR           output folder of the ECO
#   ECO_START         routed database the ECO starts from
#   ECO_SPEF          its extracted parasitics
#   ECO_THREADS       thread count
#   ECO_SETUP_MARGIN  setup slack, in ps, that every endpoint keeps
#   ECO_HOLD_MARGIN   hold slack, in ps, that every endpoint keeps

namespace eval eco {
  variable dir       $::env(ECO_DIR)
  variable start     $::env(ECO_START)
  variable spef      $::env(ECO_SPEF)
  variable platform  $::env(PLATFORM_DIR)
  variable setup_margin [expr {double($::env(ECO_SETUP_MARGIN))}]
  variable hold_margin  [expr {double($::env(ECO_HOLD_MARGIN))}]
  # Slack changes below this many ps are rounding, not a loss
  variable tolerance 0.01
  # Instances by full name, filled by open_session
  variable instances [dict create]
}
set_thread_count $::env(ECO_THREADS)
file mkdir $::eco::dir/lib $::eco::dir/reports

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# In the kit's sequential Liberty, the clock arcs of the ICG cells carry the
# condition "(ENA) + (!ENA * SE)". OpenSTA then passes no clock edge through
# a gate whose SE is held at 1, as in scan shift, and leaves its registers
# untimed. The session reads a run-time copy of each sequential file without
# that condition on the clock-to-output arcs (the pulse width and power
# groups keep it).
proc eco::sequential_copy {source} {
  variable dir
  # Written afresh by each session, under a name of its own until complete,
  # so that sessions running side by side do not meet
  set target $dir/lib/[file tail $source]
  set partial $target.[pid]
  set in [open $source r]
  set out [open $partial w]
  set group ""
  set type ""
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(timing|internal_power|leakage_power)\s*\(} $line -> name]} {
      set group $name
      set type ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {$group eq "timing" && [string match combinational* $type]
        && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$dropped == 0} {
    file delete $partial
    error "eco: no ICG clock arc condition found in $source"
  }
  file rename -force $partial $target
  puts "eco: $target written without $dropped ICG clock arc conditions"
  return $target
}

# The kit's files of a corner (SS, TT or FF) for the three flavours, and the
# typical view of the two RAM macros, which the constraints derate by 10%.
proc eco::liberty_files {corner} {
  variable platform
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} {
        error "eco: no $group $flavour Liberty at $corner"
      }
      set file [lindex $found 0]
      if {$group eq "SEQ"} {
        set file [sequential_copy $file]
      }
      lappend files $file
    }
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib
  return $files
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# corners: lower-case names among ss tt ff
proc eco::open_session {mode corners db} {
  variable spef
  variable platform
  variable instances
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files [string toupper $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $db
  foreach corner $corners {
    read_spef -corner $corner $spef
  }

  # Port budgets count from the clock arrival of the built tree. Any warning
  # while the constraints are read stops the session.
  set ::clock_tree_built 1
  rename ::sta::sta_warn ::sta::sta_warn_relaxed
  proc ::sta::sta_warn {id message} { ::sta::sta_error $id $message }
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_relaxed ::sta::sta_warn
  if {$failed} {
    error "eco: constraints/$mode.sdc: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set instances [dict create]
  foreach inst [get_cells *] {
    dict set instances [get_full_name $inst] $inst
  }
  puts "eco: $db in mode $mode at [join $corners {, }], [dict size $instances] instances"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# A check is {name delay corner limit}: setup (max) or hold (min) slack at
# one corner, with the slack every endpoint keeps. The limit is the margin
# of setup or hold.
proc eco::checks {setup_corners hold_corners} {
  variable setup_margin
  variable hold_margin
  set checks {}
  foreach corner $setup_corners {
    lappend checks [list setup_$corner max $corner $setup_margin]
  }
  foreach corner $hold_corners {
    lappend checks [list hold_$corner min $corner $hold_margin]
  }
  return $checks
}

# Endpoints under a check's limit: {pin slack} for each, worst path each.
proc eco::under_limit {check} {
  lassign $check name delay corner limit
  set found [dict create]
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -slack_max $limit \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

proc eco::worst {check} {
  lassign $check name delay corner limit
  set end [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} {
    return ""
  }
  return [get_property $end slack]
}

# Pins over the maximum slew or capacitance limit, at every loaded corner:
# {kind:pin slack}. The report is parsed; a line that is not understood
# stops the session.
proc eco::electrical {} {
  set found [dict create]
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -max_count 10000000 -digits 4 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^(max |Pin |-+$)} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
        error "eco: cannot read this line of the $kind report: $line"
      }
      set key $kind:$pin
      if {![dict exists $found $key] || $slack < [dict get $found $key]} {
        dict set found $key $slack
      }
    }
  }
  return $found
}

# The state to compare with: every check's endpoints under its limit, and
# the electrical violations.
proc eco::baseline {checks} {
  set state [dict create]
  foreach check $checks {
    dict set state [lindex $check 0] [under_limit $check]
  }
  dict set state electrical [electrical]
  return $state
}

# What is worse than the baseline allows: an endpoint under a limit that it
# was not under before, or that has lost slack there, and likewise for the
# electrical limits. Returns {check pin slack} for each.
proc eco::violations {checks state} {
  variable tolerance
  set found {}
  foreach check $checks {
    set name [lindex $check 0]
    set before [dict get $state $name]
    dict for {pin slack} [under_limit $check] {
      if {![dict exists $before $pin] || $slack < [dict get $before $pin] - $tolerance} {
        lappend found [list $name $pin $slack]
      }
    }
  }
  set before [dict get $state electrical]
  dict for {key slack} [electrical] {
    # Reported in the units of the constraints, ps and fF
    if {![dict exists $before $key] || $slack < [dict get $before $key] - $tolerance} {
      lappend found [list electrical $key $slack]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# ASAP7 names a flavour by the suffix of the master: _L, _R or _SL. Masters
# of one function and drive share their footprint and pins.
proc eco::flavour {master} {
  if {[regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc eco::swap {inst master} {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] == 0} {
    error "eco: no Liberty cell $master"
  }
  replace_cell $inst [lindex $cells 0]
}

# The instances that a list of violations points at, among those in
# 'changed' (a dict by full name): the cells on the worst path to each
# endpoint, or, where none is on it, the changed cells that load the
# path's nets or drive the other inputs of its cells, up to three cells
# back. For an electrical violation, the changed cells that load
# the pin's net, that drive it, or that drive the inputs of its driver, up
# to four cells back (a slower transition travels through buffers).
proc eco::culprits {violations changed} {
  variable instances
  set found [dict create]
  foreach violation $violations {
    lassign $violation name key slack
    set pins {}
    if {$name eq "electrical"} {
      set pin_name [join [lrange [split $key :] 1 end] :]
      set net_pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects [find_pin $pin_name]]]
      set pins [concat $net_pins [upstream $net_pins 4]]
    } else {
      regexp {^(setup|hold)_(.+)$} $name -> kind corner
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      set end [lindex [find_timing_paths -path_delay $delay -scenes $corner -to [find_pin $key] \
                         -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} {
        continue
      }
      set on_path {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
          set owner [get_full_name [$pin instance]]
          if {[dict exists $changed $owner]} {
            dict set found $owner 1
            lappend on_path $owner
          }
        }
        lappend pins $pin
      }
      if {[llength $on_path]} {
        continue
      }
      # No changed cell on the path: look at the loads of its nets, and at
      # the cells that drive the other inputs of its cells (the timer gives
      # a cell's output the worst transition over all its inputs)
      set path_pins $pins
      set pins [concat [get_pins -quiet -of_objects [get_nets -quiet -of_objects $path_pins]] \
                  [upstream $path_pins 3]]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set owner [get_full_name [$pin instance]]
      if {[dict exists $changed $owner]} {
        dict set found $owner 1
      }
    }
  }
  return [dict keys $found]
}

# The pins of the cells that drive a net (given by its pins), and of the
# cells that drive their inputs, 'depth' cells back
proc eco::upstream {net_pins depth} {
  set found {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach pin $net_pins {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      foreach driver_pin [get_pins -of_objects [$pin instance]] {
        lappend found $driver_pin
        if {[get_property $driver_pin direction] eq "input"} {
          set net [get_nets -quiet -of_objects $driver_pin]
          if {$net ne ""} {
            lappend next {*}[get_pins -quiet -of_objects $net]
          }
        }
      }
    }
    if {![llength $next]} {
      break
    }
    set net_pins $next
  }
  return $found
}

# A pin by its full name, without pattern matching (names hold brackets)
proc eco::find_pin {name} {
  variable instances
  set at [string last / $name]
  set inst_name [string range $name 0 [expr {$at - 1}]]
  set port [string range $name [expr {$at + 1}] end]
  if {$at < 0} {
    return [get_ports $name]
  }
  if {![dict exists $instances $inst_name]} {
    error "eco: no instance $inst_name"
  }
  foreach pin [get_pins -of_objects [dict get $instances $inst_name]] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  error "eco: no pin $name"
}

# ----------------------------------------------------------------------------
# Swap lists
# ----------------------------------------------------------------------------
# One line per changed instance: name, master at the start, master now.
proc eco::write_swaps {path swaps} {
  set stream [open $path.new w]
  puts $stream "# instance\tstart master\tmaster"
  dict for {name masters} $swaps {
    puts $stream "$name\t[join $masters \t]"
  }
  close $stream
  file rename -force $path.new $path
}

proc eco::read_swaps {path} {
  set swaps [dict create]
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      error "eco: $path: cannot read line: $line"
    }
    dict set swaps [lindex $fields 0] [lrange $fields 1 2]
  }
  close $stream
  return $swaps
}

# Applies a swap list to the open database; every instance must still have
# its start master.
proc eco::apply_swaps {swaps} {
  variable instances
  dict for {name masters} $swaps {
    lassign $masters from to
    if {![dict exists $instances $name]} {
      error "eco: swap list names $name, which the database does not hold"
    }
    set inst [dict get $instances $name]
    set master [get_property $inst ref_name]
    if {$master ne $from} {
      error "eco: $name is $master, the swap list expects $from"
    }
    swap $inst $to
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc eco::slack_line {checks} {
  set words {}
  foreach check $checks {
    set slack [worst $check]
    lappend words [format "%s %s" [lindex $check 0] [expr {$slack eq "" ? "none" : [format %.2f $slack]}]]
  }
  return [join $words ", "]
}
