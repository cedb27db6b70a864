# ============================================================================
# cts.tcl: register clock tree with the RAM clocks hung on it
# ============================================================================

source flow/setup.tcl
open_stage 3_place.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Clock wires are estimated on M5 (19 ohm/um). The platform's clock
# estimate of 51 ohm/um is pessimistic for a tree routed on M4 to M7.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# RAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the RAMs on a macro tree of their own, clocked
# well away from the flops, so their pins join the register tree afterwards.
set ram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ram_pins $iterm
  }
}
foreach iterm $ram_pins {
  $iterm disconnect
}
puts "RAM clock pins off the tree: [llength $ram_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
repair_clock_inverters

clock_tree_synthesis \
  -root_buf     BUFx12_ASAP7_75t_L \
  -buf_list     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# RAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Leaf nets of the ungated tree: reached from the clock port through tree
# buffers only, and driving registers.
proc is_tree_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

set leaves {}
set front [list $clock_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [string match clknet_leaf_* [$net getName]]} {
      lappend leaves $net
    }
  }
  set front $next
}
puts "ungated leaf nets: [llength $leaves]"

# Each RAM gets a buffer of its own at its clock pins, fed from the net that
# drives the nearest leaf buffer, so that it is clocked about with the flops
# beside it.
set rams {}
foreach iterm $ram_pins {
  dict lappend rams [$iterm getInst] $iterm
}
dict for {ram iterms} $rams {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set trunk [[$leaf_buffer findITerm A] getNet]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $trunk
    lappend pins [get_pins "[$ram getName]/[[$iterm getMTerm] getName]"]
  }
  set ram_name [regsub -all {[^A-Za-z0-9]+} [$ram getName] _]
  insert_buffer -net [$trunk getName] -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
    -location [list [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}]] \
    -buffer_name clkbuf_ram_$ram_name -net_name clknet_ram_$ram_name
  set ram_net [[lindex $iterms 0] getNet]
  if {$ram_net eq $trunk} {
    error "no clock buffer for [$ram getName]"
  }
  puts [format "RAM clock %-32s on %-28s from %-30s beside %s" [$ram getName] [$ram_net getName] [$trunk getName] [$leaf_buffer getName]]
}

# ----------------------------------------------------------------------------
# Legal placement and clock report
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_buffers 0
foreach inst [$block getInsts] {
  if {[is_tree_buffer $inst] && [string match clk* [$inst getName]]} {
    incr tree_buffers
  }
}
puts "clock tree buffers: $tree_buffers"

set file $flow_dir/reports/4_1_cts.clock.rpt
report_clock_skew -setup > $file
report_clock_skew -hold >> $file
report_clock_latency >> $file
report_clock_min_period >> $file
puts [exec cat $file]

# Register arrivals, gated and free, and the RAMs against them
set stream [open $flow_dir/reports/4_1_cts.ram_clock.rpt w]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set kind [expr {[string match *clk_regs [get_full_name [get_nets -of_objects $pin]]] ? "free" : "gated"}]
  dict for {corner time} $corners {
    lappend arrivals($kind) [sta::time_sta_ui $time]
  }
}
foreach kind {free gated} {
  set values [lsort -real $arrivals($kind)]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $stream [format "%-6s registers %5d  arrival min %6.1f  mean %6.1f  max %6.1f ps" \
    $kind [llength $values] [lindex $values 0] $mean [lindex $values end]]
}
puts $stream [format "mean register arrival %.1f ps" [mean_clock_arrival core_clk]]
foreach iterm $ram_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [lindex [get_pins $name] 0]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrival {
    dict for {corner time} $corners {
      puts $stream [format "%-44s %8.1f ps" $name [sta::time_sta_ui $time]]
    }
  }
}
close $stream
puts [exec cat $flow_dir/reports/4_1_cts.ram_clock.rpt]

report_stage 4_1_cts
close_stage 4_1_cts.odb
