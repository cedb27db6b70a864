# ============================================================================
# names.tcl: nets of the held routing found by the names that reports give
# ============================================================================
# The router's reports and Tcl lists drop the backslashes before a bus
# index, while the databases keep the names that synthesis gave, with
# them (g_lane\[1\].u_lane/...), and the clock tree's nets escape the
# hierarchy's slashes too (clknet_0_g_lane\[1\].u_lane\/g_bank...). A name
# is looked up as given, then with its brackets escaped, then with its
# slashes too. Returns the net or NULL.
proc feco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\] / \\/} $name]]
  }
  return $net
}
