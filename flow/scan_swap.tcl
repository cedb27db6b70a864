# ============================================================================
# scan_swap.tcl: swap plain flip-flops for scan flip-flops
# ============================================================================

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port == "NULL"} {
  error "scan_swap: no port scan_en"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $scan_block scan_en]
  $scan_enable_port connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH and SDFL keep the QN of DFFHQN and DFFLQN, so those swap one for one.
# DFFHQx4 and DFFLQx4 have Q: their scan twin gets an inverter on the output.
# SI is tied to scan_en until stitching, which needs no tie cell and reads
# as a constant low in functional mode.
set scan_swapped   0
set scan_inverters 0
set scan_falling   0
set scan_plain     {}
set scan_masters   [dict create]

foreach inst [$scan_block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![string match DFF* $old_master]} {
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $old_master -> edge has_qn drive flavour]} {
    lappend scan_plain "[$inst getName] ($old_master)"
    continue
  }
  set new_master [$scan_db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if {$new_master == "NULL"} {
    lappend scan_plain "[$inst getName] ($old_master, no SDF${edge}x${drive} in the library)"
    continue
  }

  set name      [$inst getName]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set out_net   [[$inst findITerm [expr {$has_qn eq "N" ? "QN" : "Q"}]] getNet]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $scan_block $new_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status

  foreach {pin net} [list CLK $clock_net D $data_net] {
    if {$net != "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE]  connect $scan_enable
  [$flop findITerm SI]  connect $scan_enable

  if {$has_qn eq "N"} {
    if {$out_net != "NULL"} {
      [$flop findITerm QN] connect $out_net
    }
  } else {
    set inverter_master [$scan_db findMaster INVx2_ASAP7_75t_${flavour}]
    set inverted [odb::dbNet_create $scan_block "${name}_qn"]
    set inverter [odb::dbInst_create $scan_block $inverter_master "${name}_q_inv"]
    $inverter setLocation {*}$location
    $inverter setPlacementStatus $status
    [$flop findITerm QN]   connect $inverted
    [$inverter findITerm A] connect $inverted
    if {$out_net != "NULL"} {
      [$inverter findITerm Y] connect $out_net
    }
    incr scan_inverters
  }

  if {$edge eq "L"} {
    incr scan_falling
  }
  dict incr scan_masters "$old_master -> [$new_master getName]"
  incr scan_swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

dict for {swap count} $scan_masters {
  puts [format "scan_swap: %6d  %s" $count $swap]
}
puts "scan_swap: $scan_swapped flip-flops swapped to scan flip-flops"
puts "scan_swap: $scan_inverters output inverters added for flip-flops with Q"
puts "scan_swap: $scan_falling falling-edge flip-flops"

if {[llength $scan_plain] > 0} {
  foreach entry [lrange $scan_plain 0 19] {
    puts "scan_swap: not swapped: $entry"
  }
  error "scan_swap: [llength $scan_plain] flip-flops left without scan"
}
if {$scan_swapped == 0} {
  error "scan_swap: no flip-flop found"
}
