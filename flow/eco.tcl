# ============================================================================
# eco.tcl: timing ECO on the routed database, with extracted parasitics
# ============================================================================
# Setup at SS and hold at FF are judged on parasitics extracted from the
# detailed routes. Where either is negative, repair_timing edits the
# netlist, only the new and resized cells are legalized, the wires of every
# net whose pins changed are removed, and those nets are routed again. With
# nothing to repair the database passes through unchanged.

source flow/corners.tcl
set ::clock_tree_built 1
open_stage 5_2_detail_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_3_eco_before

proc worst {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}
set setup_before [worst max ss]
set hold_before  [worst min ff]
puts [format "eco: before, setup at SS %.1f ps, hold at FF %.1f ps" $setup_before $hold_before]

# A database written after extract_parasitics has lost the router's patches,
# so an unchanged database is passed on as the router wrote it.
proc pass_through {} {
  global flow_dir
  file copy -force $flow_dir/5_2_detail_route.odb $flow_dir/5_3_eco.odb
  # The copy keeps the source's date, which make would take as out of date
  file mtime $flow_dir/5_3_eco.odb [clock seconds]
}

if {$setup_before >= 0 && $hold_before >= 0} {
  puts "eco: nothing to repair"
  pass_through
  exit
}

# The repair below is switched off. In its one run (runs/routing_and_signoff.rst)
# repair_timing mended hold with 189 cells, but the router, started in a
# session that read the routed database, reported 833,375 markers 40% into
# its first pass, against 17,074 after the first pass of the full route.
# Until the rerouting of the changed nets works, the database passes
# through with the slack printed above.
set eco_repair 0
if {!$eco_repair} {
  puts "eco: repair switched off; setup and hold left as measured"
  pass_through
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every placed cell is locked, so the legalizer moves only what repair adds
# or resizes; the masters are kept to find the resized ones afterwards.
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
if {$setup_before < 0} {
  repair_timing -setup -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 2 -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the nets on new or resized cells are removed and routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new or resized, [dict size $touched] nets to route again"
# A session that starts from the routed database counts the detailed wires
# in the grid's usage, so the incremental route reports congestion
# (GRT-0116) where the design has none; it is allowed, and the router works
# from the guides of the rerouted nets.
global_route -end_incremental -allow_congestion
# As in the detailed route stage, the router stops after six passes
detailed_route -output_drc $flow_dir/reports/5_3_eco.drc.rpt -or_seed 1 -droute_end_iter 6 -verbose 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
close_stage 5_3_eco.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_3_eco
puts [format "eco: after, setup at SS %.1f ps, hold at FF %.1f ps" [worst max ss] [worst min ff]]
