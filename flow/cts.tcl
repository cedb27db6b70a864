# ============================================================================
# cts.tcl: clock tree built from the clock gates' subtrees up
# ============================================================================
#
# Every flip-flop should see the clock edge at one time, the target. Behind
# a clock gate lie the gate's own delay and the subtree that it drives, 80
# to 160 ps at SS, so a gate's clock pin must be that much early, and more
# so for a large subtree than for a small one. The tree builder balances
# only the pins that it drives, and counts a gate as one sink, so the tree
# is built here in steps:
#
#   1. the tree builder builds a top tree from the clock port to the clock
#      gates' clock pins, and below each gate a subtree to its flip-flops.
#      The free flip-flops and the RAM clock pins are off the clock net
#      meanwhile. The top tree's buffers are then made strong, and its root
#      buffer stands at the clock port;
#   2. the flip-flops that no gate drives get groups of the same shape: a
#      leaf buffer for each cluster of neighbours, and a group buffer in
#      the place of a gate;
#   3. each RAM gets a buffer at its clock pins;
#   4. the group and RAM buffers hang on the nearest net of the top tree
#      that drives gates. The clock gates' pins, the group buffers and the
#      RAM buffers are the top sinks. Those that finish late (the largest
#      subtrees) move up a level or two: each gets a buffer beside the one
#      above it on its path, fed from the same net, and so sees the clock a
#      stage earlier;
#   5. delay buffers go in front of every top sink that is still early,
#      and the last delay buffer's and the leaf buffers' cells are chosen
#      by trial for the last picoseconds. The tree's cells are then fixed
#      in place.
#
# There are no delay buffers at the root: the free flip-flops reach the
# target through groups like the gated ones, and every early sink is
# delayed on its own branch.
#
# The RAM views (fakeram_256x128, fakeregfile_64x64) have no clock tree
# path: their setup, hold and clock-to-output count from the clock pin, so
# the pin itself is the sink, with no insertion of its own (each view is
# checked for a clock tree path below). The pins are planned ram_early ps
# before the flip-flop mean at SS, which is 32 to 43 ps at FF. The RAM
# inputs need 50 ps of hold at every corner, against a flip-flop
# clock-to-output of 30 to 40 ps at FF: with the RAMs 16 to 23 ps early at
# FF, their write data, mask and address inputs still took 302 hold
# buffers; 32 to 43 ps early, none. Being early costs no setup that
# matters: the write paths keep over 740 ps of slack at SS and the read
# paths, which start at the RAM clock (218 ps clock-to-output), over 900 ps;
# the read paths' hold keeps over 120 ps of slack at FF.
#
# The tree is balanced on nominal delays (derates off), as the
# specification's clock figures are (scripts/check_clocks.tcl), at SS on
# placement parasitics with clock wires on M5. Procedures:
# flow/cts_balance.tcl.

source flow/setup.tcl
open_stage 3_place.odb
source flow/cts_balance.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5 (19 ohm/um). The platform's clock
# estimate of 51 ohm/um is pessimistic for a tree routed on M4 to M7.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Cells of the top tree, of the early branches, and by estimated load (cell,
# largest load in fF) of the free leaves, the group buffers and the RAM
# buffers. Group buffers are RVT like the clock gates (ICGx1_ASAP7_75t_R),
# so that free and gated flip-flops move alike from corner to corner.
set top_cell     BUFx16f_ASAP7_75t_L
set early_cell   BUFx12_ASAP7_75t_L
set leaf_sizes   {BUFx4_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 16 BUFx12_ASAP7_75t_L 30 BUFx16f_ASAP7_75t_L 60}
set group_sizes  {BUFx8_ASAP7_75t_R 12 BUFx12_ASAP7_75t_R 30 BUFx16f_ASAP7_75t_R 60 BUFx24_ASAP7_75t_R 1000}
set ram_sizes    {BUFx12_ASAP7_75t_L 30 BUFx16f_ASAP7_75t_L 60 BUFx24_ASAP7_75t_L 1000}
# Free flip-flops in leaf clusters of at most leaf_flops, under group
# buffers of at most group_leaves leaves
set leaf_flops   20
set group_leaves 4
# The RAM clock pins come this much before the flip-flop mean, at SS (ps)
set ram_early    70.0
# The planned target is the finish time that target_share of the
# flip-flop top sinks meet where the tree builder put them; later ones
# move up, in up to move_rounds rounds, when later than the target by more
# than late_allowed (ps)
set target_share 0.85
set move_rounds  2
set late_allowed 5.0
# Trial family: buffers of one input capacitance (1.12 to 1.20 fF), from
# about 20 to 35 ps into a light load at SS; the leaf buffers take
# trial_middle first
set trial_cells  {BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                  BUFx6f_ASAP7_75t_L  BUFx10_ASAP7_75t_L  BUFx12_ASAP7_75t_L
                  BUFx6f_ASAP7_75t_R  BUFx10_ASAP7_75t_R  BUFx12_ASAP7_75t_R}
set trial_middle BUFx12_ASAP7_75t_L
# Delay buffers: a remainder above trim_most first gets fixed delay
# buffers of fixed_cell, about fixed_delay each; a remainder above
# delay_least then gets one from the trial family (ps)
set fixed_cell   BUFx4_ASAP7_75t_L
set fixed_delay  32.0
set trim_most    30.0
set delay_least  12.0
# A leaf still early by more than this after the trials gets a delay buffer
set leaf_delay_least 6.0
# Rounds of delay buffer and leaf trials after legalizing, and the clock
# slew allowed at the flip-flops at SS (sign-off allows 60 ps at TT)
set trial_rounds 1
set leaf_slew    65.0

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
# -no_insertion_delay keeps the tree builder from adding delay buffers to
# balance the gates: that is done below, gate by gate.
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
# subtrees; the top tree's few buffers drive long wires and are made strong
# (about 20 ps less to the gates).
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
# Back on the root net, to be buffered from there. The parasitic estimate
# must follow each direct change of connections before insert_buffer.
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
# A net that insert_buffer splits off the root net keeps the root's double
# spacing. The leaf nets end at flip-flop clock pins on M1, whose access on
# M2 has no room for it (run d1 left three router markers there), so they
# get the default spacing, like the tree builder's own leaf nets.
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
  [clock_tree::output_net $inst] setNonDefaultRule NULL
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

# ----------------------------------------------------------------------------
# 4. Top sinks and their levels
# ----------------------------------------------------------------------------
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
    [lindex $rows 0 0] [lindex $rows [expr {$n / 10}] 0] [lindex $rows [expr {$n / 2}] 0] \
    [lindex $rows [expr {$n * 9 / 10}] 0] [lindex $rows end 0] $target]
  foreach row [concat [lrange $rows 0 1] [lrange $rows end-1 end]] {
    puts [format "    %.1f %s %s" {*}$row]
  }
}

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
  puts [format "RAM %s: clock insertion %.1f ps from %s (it has no clock tree path)" \
    [$ram getName] $insertion [file tail $view]]
  lappend top_sinks [dict create kind ram pin $iterm below [clock_tree::sinks_below $iterm] \
    offset [expr {$insertion + $ram_early}]]
}
set flop_pins {}
foreach sink $top_sinks {
  if {[dict get $sink kind] ne "ram"} {
    lappend flop_pins {*}[dict get $sink below]
  }
}
puts [format "half the median gap between late and early clock arrival: %.1f ps" \
  [clock_tree::measure_half_gap $flop_pins]]

# The planned target
set finishes {}
foreach sink $top_sinks {
  if {[dict get $sink kind] ne "ram"} {
    lappend finishes [clock_tree::finish_time $sink]
  }
}
set finishes [lsort -real $finishes]
set target [lindex $finishes [expr {int($target_share * ([llength $finishes] - 1))}]]
show_finish "as built" $top_sinks $target

# Late top sinks move up. The new buffer stands next to the one that it
# copies, so the net above gains only a pin and a stub; sinks that move to
# one place share it.
set early_branches 0
for {set round 0} {$round < $move_rounds} {incr round} {
  set parents [dict create]
  dict for {net entry} [clock_tree::tree_nets $root_net] {
    dict set parents $net [lindex $entry 1]
  }
  # Sinks to move, by the net whose driver they will stand beside
  set movers [dict create]
  foreach sink $top_sinks {
    if {[clock_tree::finish_time $sink] <= $target + $late_allowed} {
      continue
    }
    set pin [dict get $sink pin]
    set level_net [dict get $parents [$pin getNet]]
    if {$level_net eq "NULL" || [dict get $parents $level_net] in [list NULL $root_net]} {
      continue
    }
    dict lappend movers $level_net $pin
  }
  if {[dict size $movers] == 0} {
    break
  }
  dict for {level_net pins} $movers {
    foreach pin $pins {
      $pin disconnect
      $pin connect [dict get $parents $level_net]
    }
  }
  estimate_parasitics -placement
  dict for {level_net pins} $movers {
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
  show_finish "moving round $round ([dict size $movers] early branches)" $top_sinks $target
}

# ----------------------------------------------------------------------------
# 5. Balance: delay buffers, then cells by trial
# ----------------------------------------------------------------------------
# Leaf buffers (those that drive flip-flops) first take the trial family's
# middle cell, so that the loads above them no longer change. A leaf's
# measure is its top sink's finish time over the leaf's own loads. The RAM
# buffers keep the sizes that their loads gave them (25 and 50 fF of clock
# pin); their delay buffers alone set them.
set leaf_buffers [dict create]
foreach sink $top_sinks {
  if {[dict get $sink kind] eq "ram"} {
    continue
  }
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

# Delay buffers in front of early top sinks: fixed ones for the bulk, then
# one chosen by trial for the remainder
set delays 0
set fixed_delays 0
foreach sink $top_sinks {
  set remainder [expr {$target - [clock_tree::finish_time $sink]}]
  set count [expr {$remainder > $trim_most ? int(ceil(($remainder - $trim_most) / $fixed_delay)) : 0}]
  for {set i 0} {$i < $count} {incr i} {
    set pin [dict get $sink pin]
    lassign [clock_tree::location $pin] x y
    clock_tree::insert [$pin getNet] [list $pin] $fixed_cell $x $y clkbuf_delay_$delays "delay buffer"
    incr delays
    incr fixed_delays
  }
}
estimate_parasitics -placement
set trimmed [dict create]
foreach sink $top_sinks {
  if {$target - [clock_tree::finish_time $sink] > $delay_least} {
    set pin [dict get $sink pin]
    lassign [clock_tree::location $pin] x y
    set inst [clock_tree::insert [$pin getNet] [list $pin] $trial_middle $x $y clkbuf_delay_$delays "delay buffer"]
    dict set trimmed $inst [list clock_tree::finish_time $sink]
    incr delays
  }
}
estimate_parasitics -placement
clock_tree::trial $trimmed $trial_cells $target 1e9
puts "delay buffers: $delays ($fixed_delays of $fixed_cell, [dict size $trimmed] chosen by trial)"
show_finish "after the delay buffers" $top_sinks $target

detailed_placement
check_placement -verbose
estimate_parasitics -placement
show_finish "after legalizing" $top_sinks $target

# The delay buffers set each top sink's time, the leaf cells each leaf's;
# each moves the other a little, so the trials alternate.
for {set round 0} {$round < $trial_rounds} {incr round} {
  clock_tree::trial $trimmed $trial_cells $target 1e9
  show_finish "round $round, after the delay buffers' trial" $top_sinks $target
  clock_tree::trial $leaf_buffers $trial_cells $target $leaf_slew
  show_finish "round $round, after the leaf trial" $top_sinks $target
}

# Leaves still early by more than leaf_delay_least get a delay buffer of
# their own, chosen by trial, and the leaves are tried once more.
set leaf_delays [dict create]
dict for {inst measure} $leaf_buffers {
  if {$target - [{*}$measure] > $leaf_delay_least} {
    set pin [clock_tree::input_iterm $inst]
    lassign [clock_tree::location $pin] x y
    dict set leaf_delays [clock_tree::insert [$pin getNet] [list $pin] $trial_middle $x $y \
      clkbuf_delay_$delays "delay buffer"] $measure
    incr delays
  }
}
puts "leaf delay buffers: [dict size $leaf_delays]"
if {[dict size $leaf_delays]} {
  estimate_parasitics -placement
  clock_tree::trial $leaf_delays $trial_cells $target 1e9
  clock_tree::trial $leaf_buffers $trial_cells $target $leaf_slew
  show_finish "after the leaf delay buffers" $top_sinks $target
}

# The trials change the widths of delay and leaf buffers, which can leave
# two of them overlapping, so the tree is legalized once more.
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
# The stage report with the constraints' derates; the clock report without
read_constraints
set_propagated_clock [all_clocks]
report_stage 4_1_cts
unset_timing_derate
clock_tree::report $flow_dir/reports/4_1_cts.clock.rpt $root_net $top_sinks
clock_tree::name_made
close_stage 4_1_cts.odb
