# ============================================================================
# views.sdc: constraints for the block's timing models (mode func)
# ============================================================================
# A timing model holds the block's own arcs, so only the clock and the mode
# are set, as in constraints/func.sdc. No driving cell, on clk or on any
# input: the top's driver is counted at the top, and a driver here would be
# counted into every arc of the model. No load: flow/views.tcl sets each
# load of the output tables in turn. No derates or uncertainty: the top
# applies its own. scripts/check_liberty.tcl times the netlist under the
# same conditions, independently of this file, and compares.
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports clk]

# Functional mode: scan_en low, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
