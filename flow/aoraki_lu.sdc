# ============================================================================
# aoraki_lu.sdc: implementation constraints, functional timing
# ============================================================================

source [file join [file dirname [info script]] .. constraints func.sdc]

# Test
# The layout is built for both modes at once: with scan_en free, the shift
# paths through the scan inputs also get hold repair.
unset_case_analysis [get_ports scan_en]

# scan_en changes only while the clock runs at the shift period. Sign-off
# holds it at 0 in mode func and times it against scan_clk (10 ns) in mode
# shift, so here its setup is checked over eight core periods, and its hold
# at the same edge as before.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold  7 -from [get_ports scan_en]
