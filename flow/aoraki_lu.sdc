# ============================================================================
# aoraki_lu.sdc: implementation constraints, functional timing
# ============================================================================

source [file join [file dirname [info script]] .. constraints func.sdc]

# Test
# The layout is built for both modes at once: with scan_en free, the shift
# paths through the scan inputs also get hold repair.
unset_case_analysis [get_ports scan_en]
