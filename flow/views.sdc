# ============================================================================
# views.sdc: constraints for the block's timing views
# ============================================================================
# A timing model holds the block's own arcs, so only the clock and the mode
# are set. No driving cell: the top's driver is counted at the top, and a
# driver here would be counted into every arc of the model. No derates or
# uncertainty: the top applies its own.
create_clock -name core_clk -period 1250 [get_ports clk]

# Functional mode: scan_en low, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
