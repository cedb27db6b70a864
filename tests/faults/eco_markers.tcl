# ============================================================================
# eco_markers.tcl: bad input for the ECO stage's fresh check of router markers
# ============================================================================
# Reads a routed database (FAULT_ROUTED_DB) and the router's marker report
# (FAULT_MARKERS), draws an M2 rectangle of an unrelated signal net over the
# first marker's box, so that it shorts the shapes on either side of it, and
# runs eco_markers_confirmed (flow/eco_route.tcl) as the ECO stage does. The
# drawn short must stand; the make target check-fault-eco-markers reads the
# line printed here.
set platform $::env(PLATFORM_DIR)
read_db $::env(FAULT_ROUTED_DB)
source flow/eco_route.tcl
set block [ord::get_db_block]
set markers [eco_markers $::env(FAULT_MARKERS)]
if {[llength $markers] == 0} {
  error "eco markers fault: no marker in $::env(FAULT_MARKERS) to draw over"
}
set first [lindex $markers 0]
set layer [[ord::get_db_tech] findLayer [dict get $first layer]]
set named [dict get $first srcs]
set other ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![string match "*[$net getName]*" $named]} {
    set other $net
    break
  }
}
lassign [dict get $first box] x0 y0 x1 y1
set cx [expr {($x0 + $x1) / 2}]
set cy [expr {($y0 + $y1) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$other getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $cx $cy
$encoder addRect [expr {$x0 - $cx - 5}] [expr {$y0 - $cy - 5}] [expr {$x1 - $cx + 5}] [expr {$y1 - $cy + 5}]
$encoder end
set out $::env(FAULT_OUT)
set stand [eco_markers_confirmed $::env(FAULT_MARKERS) $out]
puts "eco markers fault: [llength $stand] of [llength $markers] markers stand after a rectangle of [$other getName] was drawn over marker 1"
