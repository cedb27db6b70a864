# Aoraki-LU engine, level aoraki_lu: limits of the specification

kind  = "block"
kit   = "asap7"
cells = 100000          # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3         # per rail

[routing]
top_layer        = "M7" # signals on M1 to M7
top_supply_layer = "M9" # M8 and M9 for power

[power]
corner                     = "SS"
macro_mw.fakeram_256x128   = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# Core clock, functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.030]

# Same clock port, scan shift
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Stream and status ports, functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# One 256 x 16 panel loaded, factored and unloaded at four lanes
[[goal]]
figure = "bench_panel_cycles"
max    = 12000

# Outline fixed at RTL freeze: 56% utilization, 1.4:1 (180.576 x 129.060 um)
[[goal]]
figure = "die_area_um2"
max    = 23306
