# ============================================================================
# write.tcl: the leakage ECO's database, DEF and netlist
# ============================================================================
#   ECO_SWAPS=<swaps.tsv> openroad -exit eco/write.tcl
#
# Opens the start database and gives each instance of the judged swap list
# its new master (dbInst swapMaster: same footprint and pins, so placement
# and wires stay). Every instance must still have the start master that
# the list names. The supply pins of the swapped cells are connected again
# and must all be on a net; the placement is checked.

source eco/session.tcl

set started [clock seconds]
read_db $eco::start
set db [ord::get_db]
set block [ord::get_db_block]
set swaps [eco::read_swaps $::env(ECO_SWAPS)]

# The list names instances as the timer prints them; the database escapes
# the brackets of the hierarchical names.
set by_name [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[dict exists $by_name $plain]} {
    error "eco: two instances read as $plain"
  }
  dict set by_name $plain $inst
}

set unpowered 0
dict for {name masters} $swaps {
  lassign $masters from to
  if {![dict exists $by_name $name]} {
    error "eco: swap list names $name, which the database does not hold"
  }
  set inst [dict get $by_name $name]
  if {[[$inst getMaster] getName] ne $from} {
    error "eco: $name is [[$inst getMaster] getName], the swap list expects $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco: cannot give $name the master $to"
  }
}
global_connect
dict for {name masters} $swaps {
  foreach iterm [[dict get $by_name $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  error "eco: $unpowered supply pins of swapped cells are on no net"
}
check_placement -verbose

write_db  $eco::dir/final.odb
write_def $eco::dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco::dir/final.v
puts "eco: [dict size $swaps] swaps; $eco::dir/final.odb, final.def and final.v written ([expr {[clock seconds] - $started}] s)"
