# ============================================================================
# cts.tcl: clock tree built in levels, from the clock gates' subtrees up
# ============================================================================
#
# Every flip-flop should see the clock edge at one time, the target. Behind
# a clock gate lie the gate's own delay and the subtree that it drives, D,
# some 80 to 140 ps at SS, so the gate's clock pin must be that much early.
# A clock tree builder balances only the pins it drives, so the tree is
# built here from the bottom:
#
#   1. the subtree below each clock gate, by clock_tree_synthesis on the
#      gates' output nets;
#   2. the flip-flops that no gate drives, in groups of the same shape: a
#      leaf buffer for each cluster of neighbours, and a group buffer in the
#      place of a gate;
#   3. a buffer at the clock pins of each RAM;
#   4. the top tree, from a root buffer at the clock port to the clock pins
#      of the gates, the group buffers and the RAM buffers (top sinks). A top
#      sink hangs at the level of the top tree whose arrival plus its D
#      reaches the target: the largest subtrees sit nearest the root. The
#      top tree is first built flat to measure each D, then again by level;
#   5. a delay pad in front of each top sink that is still early, and the
#      leaf buffers' sizes chosen for the last picoseconds.
#
# The RAM views (fakeram_256x128, fakeregfile_64x64) have no clock tree
# inside: their setup, hold and clock-to-output count from the clock pin,
# so the pin itself is balanced. It is planned ram_lead ps before the
# flip-flop mean: the RAM inputs need 50 ps of hold at every corner, and an
# early RAM clock is hold margin on every write path, while the read paths
# (218 ps clock-to-output) and the write setup paths each keep over 800 ps
# of slack at SS. See doc/specification.rst, 6.2.
#
# Procedures: flow/cts_balance.tcl. Times are at SS on placement parasitics.

source flow/setup.tcl
open_stage 3_place.odb
source flow/cts_balance.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5 (19 ohm/um). The platform's clock
# estimate of 51 ohm/um is pessimistic for a tree routed on M4 to M7.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Leaf clusters of free flip-flops and leaf groups under one group buffer
set leaf_flops   20
set group_leaves 4
# Share of top sinks that stay on the net that the tree builder gave them;
# the others may climb this many nets above it
set target_share 0.85
set top_climb    2
# Cells of the top tree's buffers and of the early branches
set top_cell     BUFx16f_ASAP7_75t_L
set early_cell   BUFx12_ASAP7_75t_L
# and may be this much later than the target there
set late_allowed 5.0
# Lead of the RAM clock pins over the flip-flop mean (SS)
set ram_lead     40.0
# Trial family: buffers of one input capacitance (1.12 to 1.20 fF), from
# about 20 to 35 ps into a light load at SS, and the one that all leaf
# buffers take first
set trial_cells  {BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                  BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
                  BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set trial_middle BUFx12_ASAP7_75t_L
# Delay pads: a remainder above fine_most gets fixed pads of coarse_cell
# (about coarse_delay each) first; the smallest remainder worth a pad
set coarse_cell  BUFx4_ASAP7_75t_L
set coarse_delay 32.0
set fine_most    30.0
set pad_least    12.0
# Clock slew allowed at the flip-flops (SS; sign-off allows 60 ps at TT)
set leaf_slew    65.0
# Turns of pad and leaf trials after legalizing
set trial_turns  2
# Buffer cell by estimated load (cell, largest load in fF)
set leaf_sizes   {BUFx4_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 16 BUFx12_ASAP7_75t_L 30 BUFx16f_ASAP7_75t_L 60}
# Group buffers are RVT like the clock gates (ICGx1_ASAP7_75t_R), so that
# free and gated flip-flops move alike from corner to corner
set group_sizes  {BUFx8_ASAP7_75t_R 12 BUFx12_ASAP7_75t_R 30 BUFx16f_ASAP7_75t_R 60 BUFx24_ASAP7_75t_R 1000}
set ram_sizes    {BUFx12_ASAP7_75t_L 30 BUFx16f_ASAP7_75t_L 60 BUFx24_ASAP7_75t_L 1000}

# ----------------------------------------------------------------------------
# 0. Clock, root net and its loads
# ----------------------------------------------------------------------------
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "cts: [llength $clocks] clocks in the constraints; this tree serves one"
}
set clock  [lindex $clocks 0]
set source [lindex [get_property $clock sources] 0]
set port   [$block findBTerm [get_full_name $source]]
if {$port eq "NULL"} {
  error "cts: the source of [get_full_name $clock] is no port"
}
set root_net [$port getNet]

foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
    dict set clock_tree::flops [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set gates {}
set free  {}
set rams  [dict create]
foreach iterm [clock_tree::loads $root_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend rams $inst $iterm
  } elseif {[get_property [get_cells -of_objects [clock_tree::sta_pin $iterm]] is_clock_gate]} {
    lappend gates $iterm
    dict set clock_tree::gates [$inst getName] 1
  } elseif {[dict exists $clock_tree::flops [$inst getName]]} {
    lappend free $iterm
  } else {
    error "cts: [$inst getName] on the clock net is no flip-flop, clock gate or RAM"
  }
}
# The tree assumes one level of gating: a gate drives flip-flops only
foreach iterm $gates {
  foreach load [clock_tree::loads [clock_tree::output_net [$iterm getInst]]] {
    if {![dict exists $clock_tree::flops [[$load getInst] getName]]} {
      error "cts: clock gate [[$iterm getInst] getName] drives [[$load getInst] getName], no flip-flop"
    }
  }
}
puts [format "clock %s from port %s: %d clock gates, %d free flip-flops, %d RAMs" \
  [get_full_name $clock] [$port getName] [llength $gates] [llength $free] [dict size $rams]]

# ----------------------------------------------------------------------------
# 1. Top tree to the clock gates, and the subtrees below them
# ----------------------------------------------------------------------------
# The free flip-flops and the RAM clock pins are off the root net while the
# tree builder runs, so that it builds one tree to the clock gates, and
# below each gate a tree to its flip-flops. -no_insertion_delay keeps it
# from adding delay buffers to balance the gates: that is done below.
foreach iterm $free {
  $iterm disconnect
}
dict for {ram iterms} $rams {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -no_insertion_delay \
  -repair_clock_nets

# The top tree: nets that buffers drive from the root net to the gates
set top_nets [clock_tree::tree_nets $root_net]
set top_leaf_nets {}
dict for {net entry} $top_nets {
  foreach load [clock_tree::loads $net] {
    if {[dict exists $clock_tree::gates [[$load getInst] getName]]} {
      lappend top_leaf_nets $net
      break
    }
  }
}
puts "top tree: [expr {[dict size $top_nets] - 1}] nets, [llength $top_leaf_nets] of them drive clock gates"

# The tree builder sizes the top tree from the same short list as the
# subtrees; the top tree's few buffers drive long wires and are made strong.
set upsized 0
dict for {net entry} $top_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [clock_tree::is_buffer [$driver getInst]]} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster $top_cell]
    incr upsized
  }
}
puts "top tree buffers made $top_cell: $upsized"

# The root buffer goes to the clock port: the port then drives a short net,
# and the root buffer the long wire to the die's middle.
foreach iterm [clock_tree::loads $root_net] {
  set inst [$iterm getInst]
  if {[clock_tree::is_buffer $inst]} {
    lassign [$port getFirstPinLocation] found x y
    $inst setLocation $x $y
    puts "root buffer [$inst getName] moved to the clock port at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
  }
}

# ----------------------------------------------------------------------------
# 2. Free flip-flops: leaf clusters and group buffers
# ----------------------------------------------------------------------------
# Back on the root net, to be buffered from there (the parasitic estimate
# must follow each direct change of connections before insert_buffer)
foreach iterm $free {
  $iterm connect $root_net
}
dict for {ram iterms} $rams {
  foreach iterm $iterms {
    $iterm connect $root_net
  }
}
estimate_parasitics -placement
set items {}
foreach iterm $free {
  lappend items [concat [list $iterm] [clock_tree::location $iterm]]
}
set leaves {}
set k 0
foreach cluster [clock_tree::bisect $items $leaf_flops] {
  lassign [clock_tree::centroid $cluster] x y
  set iterms {}
  foreach item $cluster {
    lappend iterms [lindex $item 0]
  }
  set cell [clock_tree::buffer_for [clock_tree::load_estimate $iterms $x $y] $leaf_sizes]
  set inst [clock_tree::insert $root_net $iterms $cell $x $y clkbuf_free_leaf_$k "free leaf"]
  lappend leaves [list [clock_tree::input_iterm $inst] $x $y]
  incr k
}
set free_groups {}
set k 0
foreach group [clock_tree::bisect $leaves $group_leaves] {
  lassign [clock_tree::centroid $group] x y
  set iterms {}
  foreach item $group {
    lappend iterms [lindex $item 0]
  }
  set cell [clock_tree::buffer_for [clock_tree::load_estimate $iterms $x $y] $group_sizes]
  lappend free_groups [clock_tree::insert $root_net $iterms $cell $x $y clkbuf_free_group_$k "free group"]
  incr k
}
puts "free flip-flops: [llength $leaves] leaf buffers under [llength $free_groups] group buffers"

# ----------------------------------------------------------------------------
# 3. RAM clock buffers
# ----------------------------------------------------------------------------
set ram_buffers {}
dict for {ram iterms} $rams {
  lassign [clock_tree::location [lindex $iterms 0]] x y
  set cell [clock_tree::buffer_for [clock_tree::load_estimate $iterms $x $y] $ram_sizes]
  set name clkbuf_ram_[regsub -all {[^A-Za-z0-9]+} [$ram getName] _]
  lappend ram_buffers [clock_tree::insert $root_net $iterms $cell $x $y $name "RAM clock"]
}

proc finish_times {sinks} {
  set result {}
  foreach sink $sinks {
    lappend result [clock_tree::finish_time $sink]
  }
  return $result
}
proc show_finish {label sinks target} {
  set rows {}
  foreach sink $sinks {
    lappend rows [list [clock_tree::finish_time $sink] [dict get $sink kind] [[[dict get $sink pin] getInst] getName]]
  }
  set rows [lsort -real -index 0 $rows]
  set n [llength $rows]
  puts [format "%s: top sinks finish min %.1f p10 %.1f p50 %.1f p90 %.1f max %.1f (target %.1f)" $label \
    [lindex $rows 0 0] [lindex $rows [expr {$n / 10}] 0] [lindex $rows [expr {$n / 2}] 0] [lindex $rows [expr {$n * 9 / 10}] 0] [lindex $rows end 0] $target]
  foreach row [lrange $rows end-3 end] {
    puts [format "    late %.1f %s %s" {*}$row]
  }
  foreach row [lrange $rows 0 2] {
    puts [format "    early %.1f %s %s" {*}$row]
  }
}
# ----------------------------------------------------------------------------
# 4. Top sinks at their levels
# ----------------------------------------------------------------------------
# The group and RAM buffers first hang on the nearest net that drives gates
foreach inst [concat $free_groups $ram_buffers] {
  set iterm [clock_tree::input_iterm $inst]
  lassign [clock_tree::location $iterm] x y
  set best ""
  set best_distance 1e18
  foreach net $top_leaf_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
}
estimate_parasitics -placement

set top_sinks {}
foreach iterm $gates {
  lappend top_sinks [dict create kind gate pin $iterm below [clock_tree::sinks_below $iterm] offset 0.0]
}
foreach inst $free_groups {
  set iterm [clock_tree::input_iterm $inst]
  lappend top_sinks [dict create kind free pin $iterm below [clock_tree::sinks_below $iterm] offset 0.0]
}
foreach inst $ram_buffers ram [dict keys $rams] {
  set iterm [clock_tree::input_iterm $inst]
  lassign [clock_tree::ram_insertion $ram] insertion view
  puts [format "RAM %s: clock insertion %.1f ps in %s (no clock tree path: the clock pin is the reference)" \
    [$ram getName] $insertion [file tail $view]]
  lappend top_sinks [dict create kind ram pin $iterm below [clock_tree::sinks_below $iterm] \
    offset [expr {$insertion + $ram_lead}]]
}

# Where the tree builder put them, most top sinks finish close together;
# those with the largest D finish late. The planned target is the finish
# time that target_share of the top sinks meet there. A later top sink
# climbs: it gets a buffer of its own beside the buffer one level up its
# path, fed from that buffer's input net, so it is clocked a stage earlier.
# The new buffer stands next to the one it copies, so the net above gains
# only a pin and a stub. Sinks that climb to the same place
# share one such buffer. Climbing is repeated, up to top_climb levels, as
# the loads settle.
set finishes [lsort -real [finish_times $top_sinks]]
set target [lindex $finishes [expr {int($target_share * ([llength $finishes] - 1))}]]
show_finish "as built" $top_sinks $target
set early_branches 0
for {set round 0} {$round < $top_climb} {incr round} {
  set parents [dict create]
  dict for {net entry} [clock_tree::tree_nets $root_net] {
    dict set parents $net [lindex $entry 1]
  }
  # Sinks to climb, by the net whose driver they will sit beside
  set climbers [dict create]
  foreach sink $top_sinks {
    if {[clock_tree::finish_time $sink] <= $target + $late_allowed} {
      continue
    }
    set pin [dict get $sink pin]
    set level_net [dict get $parents [$pin getNet]]
    if {$level_net eq "NULL" || [dict get $parents $level_net] in {NULL}} {
      continue
    }
    if {[dict get $parents $level_net] eq $root_net} {
      continue
    }
    dict lappend climbers $level_net $pin
  }
  if {[dict size $climbers] == 0} {
    break
  }
  dict for {level_net pins} $climbers {
    foreach pin $pins {
      $pin disconnect
      $pin connect [dict get $parents $level_net]
    }
  }
  estimate_parasitics -placement
  dict for {level_net pins} $climbers {
    lassign [[[$level_net getFirstOutput] getInst] getLocation] x y
    clock_tree::insert [dict get $parents $level_net] $pins $early_cell $x $y clkbuf_early_$early_branches "early branch"
    incr early_branches
  }
  # Buffers left without loads
  set removed 1
  while {$removed} {
    set removed 0
    dict for {net entry} [clock_tree::tree_nets $root_net] {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [llength [clock_tree::loads $net]] == 0} {
        clock_tree::remove_unloaded [$driver getInst]
        incr removed
      }
    }
  }
  estimate_parasitics -placement
  show_finish "climbing round $round ([dict size $climbers] early branches)" $top_sinks $target
}

# ----------------------------------------------------------------------------
# 5. Balance: delay pads, then leaf cells
# ----------------------------------------------------------------------------
# A cell change makes the parasitic estimate of the nets at that cell stale,
# so cells are chosen by trials: every buffer of a set takes one candidate
# cell, the parasitics are estimated, and each buffer's measure is read;
# after all candidates, each buffer keeps the best of its own. The
# candidates share one input capacitance, so that no buffer's choice moves
# another's measure.

# Leaf buffers (those that drive flip-flops) first take the trial family's
# middle cell, so that the loads above them no longer change.
set leaf_buffers [dict create]
foreach sink $top_sinks {
  foreach iterm [dict get $sink below] {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [clock_tree::is_buffer [$driver getInst]]} {
      dict set leaf_buffers [$driver getInst] [list clock_tree::finish_time \
        [dict replace $sink below [clock_tree::loads [$driver getNet]]]]
    }
  }
}
dict for {inst measure} $leaf_buffers {
  $inst swapMaster [[ord::get_db] findMaster $trial_middle]
}
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[finish_times $top_sinks]]
show_finish "leaf buffers made $trial_middle" $top_sinks $target

# Delay pads in front of early top sinks: fixed pads of about coarse_delay
# for the bulk, then one trial pad for the remainder.
set pads 0
set coarse 0
foreach sink $top_sinks {
  set remainder [expr {$target - [clock_tree::finish_time $sink]}]
  set count [expr {$remainder > $fine_most ? int(ceil(($remainder - $fine_most) / $coarse_delay)) : 0}]
  for {set i 0} {$i < $count} {incr i} {
    set pin [dict get $sink pin]
    lassign [clock_tree::location $pin] x y
    clock_tree::insert [$pin getNet] [list $pin] $coarse_cell $x $y clkbuf_pad_$pads "delay pad"
    incr pads
    incr coarse
  }
}
estimate_parasitics -placement
set fine_pads [dict create]
foreach sink $top_sinks {
  if {$target - [clock_tree::finish_time $sink] > $pad_least} {
    set pin [dict get $sink pin]
    lassign [clock_tree::location $pin] x y
    set inst [clock_tree::insert [$pin getNet] [list $pin] $trial_middle $x $y clkbuf_pad_$pads "delay pad"]
    dict set fine_pads $inst [list clock_tree::finish_time $sink]
    incr pads
  }
}
estimate_parasitics -placement
clock_tree::trial $fine_pads $trial_cells $target 1e9
puts "delay pads: $pads ($coarse of $coarse_cell, [dict size $fine_pads] chosen by trial)"
show_finish "after the pads" $top_sinks $target

detailed_placement
check_placement -verbose
estimate_parasitics -placement
show_finish "after legalizing" $top_sinks $target
# The pads set each top sink's mean, the leaf cells each leaf's; each moves
# the other a little, so they take turns.
for {set turn 0} {$turn < $trial_turns} {incr turn} {
  clock_tree::trial $fine_pads $trial_cells $target 1e9
  show_finish "turn $turn, after the pads' trial" $top_sinks $target
  clock_tree::trial $leaf_buffers $trial_cells $target $leaf_slew
  show_finish "turn $turn, after the leaf trial" $top_sinks $target
}

# The trials above change the widths of pads and leaf buffers, which can
# leave two of them overlapping, so the tree is legalized once more.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
show_finish "after legalizing the trials" $top_sinks $target

# The tree's cells keep their places from here on: hold buffers and other
# repairs are placed around them.
set fixed 0
foreach inst [clock_tree::tree_cells $root_net] {
  $inst setPlacementStatus FIRM
  incr fixed
}
puts "clock tree cells fixed in place: $fixed"

# ----------------------------------------------------------------------------
# 6. Reports
# ----------------------------------------------------------------------------
report_stage 4_1_cts
# The specification's clock figures are nominal: derates off
unset_timing_derate
clock_tree::report $flow_dir/reports/4_1_cts.clock.rpt $root_net $top_sinks
clock_tree::name_made
close_stage 4_1_cts.odb
