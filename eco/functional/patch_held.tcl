# ============================================================================
# patch_held.tcl: the end of eco/functional/patch.tcl with FECO_ROUTE=held
# ============================================================================
# Sourced by patch.tcl after the new cells are placed, in its session.

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# The nets whose pins changed lose their wires; every other wire stays. The
# router's own rerun on this database stopped with DRT-1231 at pins of
# untouched nets that its repair passes ripped up (runs d1, e1, g1 and
# trial t2), so no router runs on it: eco/functional/route.tcl routes the
# changed nets, and the few nets of release 2.1 whose M2 wires cross a new
# cell's pin, in a session of its own in which every other net is held as
# fixed shapes, and eco/functional/splice.py copies their wires into this
# database. The router's stored access points therefore stay as release
# 2.1's routing left them.
set change [eco_changed_nets $snapshot]
set nets [dict get $change nets]
set destroyed [eco_destroy_wires $nets]
puts "feco: [dict get $change added] cells added, [dict get $change changed] changed,\
  [dict get $change removed] removed; [llength $nets] nets to route, $destroyed wires removed"
set stream [open $out_dir/reports/1_patch.nets.txt w]
foreach net [lsort [lmap net $nets { $net getName }]] {
  puts $stream $net
}
close $stream

feco_write_cells $out_dir/reports/1_patch.cells.txt $added $removed

global_connect
write_db $out_dir/1_patch_placed.odb
write_def $out_dir/1_patch_placed.def
puts "feco: 1_patch_placed.odb and .def written after [expr {([clock seconds] - $start) / 60}] min"
