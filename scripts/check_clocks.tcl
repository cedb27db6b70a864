# ============================================================================
# check_clocks.tcl: clock insertion delay, skew and clock gating of a database
# ============================================================================
#
# One corner per session:
#   CHECK_DB=<routed .odb> CHECK_SPEF=<.spef or none> CHECK_CORNER=SS|TT|FF \
#   [CHECK_SDC=constraints/func.sdc] \
#   openroad -no_init -no_splash -exit scripts/check_clocks.tcl
#
# Liberty: the kit's NLDM views of the corner for the three flavours, and the
# typical-only views of the two RAM macros. Clocks are propagated through the
# SPEF parasitics; CHECK_SPEF=none estimates them from placement instead
# (estimate_parasitics -placement, clock wires on M5 as in flow/cts.tcl).
# The on-chip variation derates of the SDC are removed, so arrivals are
# nominal figures of the tree.
#
# Flip-flops are the edge-triggered registers of the Liberty sequential
# groups (all_registers -edge_triggered), RAM macros aside. For core_clk:
#   insertion  latest late rising arrival at a flip-flop clock pin, <= 300 ps
#   skew       latest late minus earliest early rising arrival over the
#              flip-flop clock pins, as report_clock_latency counts it, <= 40 ps;
#              the spread of the late arrivals alone is printed beside it
#   (specification 6.2, binding at every corner)
#   annotation with a SPEF, no driver of a loaded clock net may be left
#              without parasitics (report_parasitic_annotation)
#   RAM pins   rising arrival at each RAM clock pin, reported without a limit
#   gated      share of flip-flops whose clock pin's fan-in cone, followed
#              back through buffers and inverters, reaches a clock gate
#              output (Liberty clock_gating_integrated_cell), >= 80%
#
# Bad inputs for this check (written, then the session ends):
#   CHECK_WRITE_BAD=slow_leaf  CHECK_BAD_DB=<out.odb>
#       the clock buffer that drives reset_core's clock pin becomes the
#       kit's HB1xp67, the smallest buffer; its sinks arrive late
#   CHECK_WRITE_BAD=bypass     CHECK_BAD_DB=<out.odb>
#       the flip-flops of the largest clock gates, 15% of all flip-flops,
#       are moved onto the net that clocks those gates

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set clock_name core_clk
set insertion_limit 300.0
set skew_limit      40.0
set gated_limit     80.0

set results {}

proc report {item figure passed} {
  global results
  if {$passed ne "info"} {
    lappend results $passed
  }
  set verdict [dict get {1 PASS 0 FAIL info INFO} $passed]
  puts [format "%-14s %-92s %s" $item $figure $verdict]
}

proc finish {} {
  global results
  set failed [llength [lsearch -all $results 0]]
  puts "[expr {[llength $results] - $failed}] passed, $failed failed"
  exit [expr {$failed > 0 || [llength $results] == 0}]
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
proc read_design {corner} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  source $platform/liberty_suppressions.tcl
  set read {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # A link to another file of the same group counts once
      set files {}
      foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
        if {[file type $file] eq "link"} {
          set file [file join [file dirname $file] [file readlink $file]]
        }
        lappend files $file
      }
      set files [lsort -unique $files]
      if {[llength $files] != 1} {
        error "[llength $files] Liberty files for ${group}_${flavour}_${corner}"
      }
      read_liberty [lindex $files 0]
      lappend read [file tail [lindex $files 0]]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  return $read
}

# Any warning while the constraints are read stops the session, as in
# flow/setup.tcl.
proc read_constraints {path} {
  rename ::sta::sta_warn ::sta::sta_warn_relaxed
  proc ::sta::sta_warn {id message} { ::sta::sta_error $id $message }
  set failed [catch {read_sdc $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_relaxed ::sta::sta_warn
  if {$failed} {
    error "constraints $path: $message"
  }
}

# ----------------------------------------------------------------------------
# Clock sources
# ----------------------------------------------------------------------------
# What drives a clock pin, following buffers and inverters back:
# "gate <instance>", "port <name>" or "other <cell or reason>".
array set source_of_net {}

proc clock_source {pin} {
  global source_of_net
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return "other unconnected"
  }
  set key [get_full_name $net]
  if {[info exists source_of_net($key)]} {
    return $source_of_net($key)
  }
  set source "other undriven"
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] + [llength $drivers] > 1} {
    set source "other several drivers"
  } elseif {[llength $ports] == 1} {
    set source "port [get_full_name $ports]"
  } elseif {[llength $drivers] == 1} {
    set cell [get_cells -of_objects $drivers]
    if {[get_property $cell is_clock_gate]} {
      set source "gate [get_full_name $cell]"
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] == 1} {
        set source [clock_source $inputs]
      } else {
        set source "other [get_property $cell ref_name]"
      }
    } else {
      set source "other [get_property $cell ref_name]"
    }
  }
  set source_of_net($key) $source
  return $source
}

# Drivers that the SPEF leaves without parasitics, and those of them that
# drive a loaded clock net (a pin that a clock reaches, or a clock source
# port). A driver without loads, such as a dummy load of the tree, is skipped.
proc unannotated_drivers {} {
  global clock_name
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> total]} {
    error "report_parasitic_annotation: no count of unannotated drivers"
  }
  set sources [get_full_name [get_property [get_clocks $clock_name] sources]]
  set clock {}
  set listed 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      # Dummy clock loads of the tree drive no net load and need no parasitics
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        continue
      }
      if {[llength [get_property $pin clocks]]} {
        lappend clock $name
      }
    } elseif {[get_ports -quiet $name] ne ""} {
      if {[get_full_name [get_ports $name]] in $sources} {
        lappend clock $name
      }
    } else {
      error "report_parasitic_annotation names $name, which is no pin or port"
    }
  }
  if {$listed != $total} {
    error "report_parasitic_annotation lists $listed drivers but counts $total"
  }
  return [list $total $clock]
}

proc is_flop {cell} {
  expr {![get_property $cell is_memory] && ![get_property $cell is_macro]}
}

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
proc write_bad {kind out} {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  if {$kind eq "slow_leaf"} {
    set flop [$block findInst {reset_core$_DFF_P_}]
    if {$flop eq "NULL"} {
      error "no instance reset_core\$_DFF_P_"
    }
    set net [[$flop findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "reset_core's clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set old [[$inst getMaster] getName]
    if {![string match BUF* $old]} {
      error "reset_core's clock comes from $old, not a clock buffer"
    }
    set tiny [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
    $inst swapMaster $tiny
    set sinks [expr {[llength [$net getITerms]] - 1}]
    puts "bad input: [$inst getName] $old -> HB1xp67_ASAP7_75t_R, driving [$net getName] ($sinks sinks)"
  } elseif {$kind eq "bypass"} {
    set sizes {}
    set flops 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        incr flops
      }
      if {[string match ICG* [$master getName]]} {
        # Flip-flop clock pins behind the gate, through the tree's buffers
        set clocked {}
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
          set net [lindex $nets end]
          set nets [lrange $nets 0 end-1]
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set name [[[$iterm getInst] getMaster] getName]
            if {[string match SDF* $name] || [string match DFF* $name]} {
              lappend clocked $iterm
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
              foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend nets [$output getNet]
                }
              }
            }
          }
        }
        lappend sizes [list [llength $clocked] $inst $clocked]
      }
    }
    set moved 0
    set gates 0
    foreach entry [lsort -integer -decreasing -index 0 $sizes] {
      if {$moved >= 0.15 * $flops} {
        break
      }
      lassign $entry count inst clocked
      set feed [[$inst findITerm CLK] getNet]
      foreach iterm $clocked {
        $iterm disconnect
        $iterm connect $feed
      }
      incr moved $count
      incr gates
    }
    puts "bad input: $moved of $flops flip-flops of the $gates largest clock gates moved onto the gates' clock nets"
  } else {
    error "unknown CHECK_WRITE_BAD $kind (slow_leaf or bypass)"
  }
  file mkdir [file dirname $out]
  write_db $out
  puts "wrote $out"
}

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------
proc check {} {
  global root clock_name insertion_limit skew_limit gated_limit
  foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER} {
    if {[env_or $name ""] eq ""} {
      error "$name is not set"
    }
  }
  set db     $::env(CHECK_DB)
  set spef   $::env(CHECK_SPEF)
  set corner $::env(CHECK_CORNER)
  set sdc    [env_or CHECK_SDC $root/constraints/func.sdc]
  if {$corner ni {SS TT FF}} {
    error "CHECK_CORNER is $corner, not SS, TT or FF"
  }
  foreach path [list $db $sdc] {
    if {![file isfile $path]} {
      error "$path not found"
    }
  }
  if {$spef ne "none" && ![file isfile $spef]} {
    error "$spef not found"
  }

  set libraries [read_design $corner]
  read_db $db
  read_constraints $sdc
  if {[llength [get_clocks -quiet $clock_name]] != 1} {
    error "no clock $clock_name in $sdc"
  }
  unset_timing_derate
  set_propagated_clock [all_clocks]
  if {$spef eq "none"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate (CHECK_SPEF=none): figures are estimates, not extracted"
  } else {
    read_spef $spef
    set parasitics "SPEF $spef"
  }
  puts "database       $db"
  puts "corner         $corner: [join $libraries { }]"
  puts "               RAM macros: fakeram_256x128.lib, fakeregfile_64x64.lib (typical view only)"
  puts "constraints    $sdc, on-chip variation derates removed"
  puts "parasitics     $parasitics"

  # Every clock net must carry parasitics from the SPEF
  if {$spef ne "none"} {
    lassign [unannotated_drivers] total clock
    set figure "[llength $clock] clock net drivers and $total drivers in all without SPEF parasitics"
    if {[llength $clock]} {
      append figure ", first [lindex $clock 0]"
    }
    report "annotation" "$figure (limit 0 on clock nets)" [expr {[llength $clock] == 0}]
  }

  # Flip-flops and RAMs
  set flops {}
  set rams {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_flop $cell]} {
      lappend flops $pin
    } else {
      lappend rams $pin
    }
  }
  if {[llength $flops] == 0} {
    error "no edge-triggered flip-flops"
  }
  set level [llength [all_registers -level_sensitive -cells]]
  set other [expr {[llength [all_registers -edge_triggered -clock_pins]] - \
                   [llength [all_registers -edge_triggered -clock_pins -clock $clock_name]]}]
  report "flip-flops" "[llength $flops] flip-flop clock pins, $other register clock pins not on $clock_name, $level latches" \
    [expr {$other == 0}]

  # Arrivals
  set late {}
  set early {}
  set unclocked {}
  foreach pin $flops {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6 || abs($min) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend late [list $max [get_full_name $pin]]
    lappend early [list $min [get_full_name $pin]]
  }
  if {[llength $unclocked]} {
    report "clock arrival" "[llength $unclocked] flip-flop clock pins without a clock arrival, first [lindex $unclocked 0]" 0
  }
  if {[llength $late] == 0} {
    error "no clock arrivals"
  }
  set late  [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  lassign [lindex $late end] latest latest_pin
  lassign [lindex $early 0] earliest earliest_pin
  set sum 0.0
  foreach entry $late {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $late]}]
  set latest_net [get_full_name [get_nets -of_objects [get_pins $latest_pin]]]
  report "insertion" [format "latest %.1f ps at %s (%s), mean %.1f ps (limit %.0f ps)" \
    $latest $latest_pin $latest_net $mean $insertion_limit] [expr {$latest <= $insertion_limit}]
  set earliest_net [get_full_name [get_nets -of_objects [get_pins $earliest_pin]]]
  set late_spread [expr {$latest - [lindex $late 0 0]}]
  report "skew" [format "%.1f ps: latest %.1f ps at %s (%s), earliest %.1f ps at %s (%s); late arrivals alone %.1f ps (limit %.0f ps)" \
    [expr {$latest - $earliest}] $latest $latest_pin $latest_net $earliest $earliest_pin $earliest_net $late_spread $skew_limit] \
    [expr {$latest - $earliest <= $skew_limit}]

  # RAM clock pins: every input pin of a RAM that the clock reaches
  set ram_cells {}
  foreach pin $rams {
    lappend ram_cells [get_cells -of_objects $pin]
  }
  set rams {}
  foreach cell [lsort -unique $ram_cells] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend rams $pin
      }
    }
  }
  foreach pin $rams {
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $max]} {
      report "RAM clock" "[get_full_name $pin] has no clock arrival" 0
      continue
    }
    report "RAM clock" [format "%-40s %.1f ps, %+.1f ps from the flip-flop mean (no limit)" \
      [get_full_name $pin] $max [expr {$max - $mean}]] info
  }

  # Clock gating
  set gated 0
  set sources {}
  foreach pin $flops {
    set source [clock_source $pin]
    set kind [lindex $source 0]
    if {$kind eq "gate"} {
      incr gated
    } else {
      dict incr sources $source
    }
  }
  set share [expr {100.0 * $gated / [llength $flops]}]
  set rest {}
  foreach {source count} $sources {
    lappend rest "$count from $source"
  }
  report "gated" [format "%.1f%% (%d of %d flip-flops behind a clock gate; %s) (limit %.0f%%)" \
    $share $gated [llength $flops] [join $rest ", "] $gated_limit] [expr {$share >= $gated_limit}]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
set started [clock seconds]
if {[env_or CHECK_WRITE_BAD ""] ne ""} {
  if {[catch {
    write_bad $::env(CHECK_WRITE_BAD) [env_or CHECK_BAD_DB ""]
  } message]} {
    puts "check_clocks: cannot write the bad database: $message"
    exit 1
  }
  exit 0
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $platform
}
if {[catch check message]} {
  report "run" "cannot check: $message" 0
}
puts "run time [expr {[clock seconds] - $started}] s"
finish
