# ============================================================================
# aoraki_lu_eco_900.toml: sign-off of the 900 MHz bin after its leakage ECO
# ============================================================================
# The same limits, modes, macros and scan as signoff/aoraki_lu_900.toml, on
# the database and GDS of the 900 MHz bin's leakage ECO (eco/eco.mk with
# ECO_DIR=build/eco_900). The ECO only gives
# cells of the closed layout a higher-Vt master of the same footprint, so
# [frozen] holds it to the closure's final database: no cell added, removed
# or moved, the clock tree and its sinks as they were, and every wire, via
# and pin where it was.

include = ["signoff/aoraki_lu.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------
[vars]
flow = "build/feco"     # the closure with the functional ECO: synthesis and the ECO's start
eco  = "build/eco_900"  # the ECO's folder; -D eco=FOLDER judges another run

[files]
synth = "$flow/1_synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# ----------------------------------------------------------------------------
# What the ECO keeps
# ----------------------------------------------------------------------------
# logic: a change of master between flavours is a change of size.
# placement, outline: every cell keeps its place; the die and core stay.
# pins, pin_order, ports: the block's boundary is untouched.
# clock_tree: clock buffers, gates, loads and sinks keep master and place.
# layers: the signal and supply wires and vias on M1 to M9, as routed.
[frozen]
start  = "$flow/final.odb"
keep   = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# ----------------------------------------------------------------------------
# Speed bin
# ----------------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max    = 1.111

# The workload run at the bin's own clock
[power]
workload = "test=workload +period_ns=1.111"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }     # 900 MHz bin

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flops and stitched after placement"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Hold allowance for flat timing at the tile: 6 ps beyond the uncertainty,
# at every corner and in both modes
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------
# Small panels whose pivots make the reciprocal choose digit 15 with an even
# fraction (tests/cases/reciprocal_pivots, from model/gen_cases.py).
[[extra_bench]]
top      = "aoraki_lu_reciprocal_tb"
files    = ["tb/aoraki_lu_reciprocal_tb.sv"]
plusargs = ["+test=reciprocal_pivots"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# 'make views-900' writes them into build/views_900 from the ECO's database;
# 'make views-commit-900' copies the LEF and Liberty files into views/900/.
# Both bins share one layout, so the two LEF views differ only in the title
# line that names their database.
[[rebuilt]]
committed = "views/900/aoraki_lu.lef"
built     = "build/views_900/aoraki_lu.lef"

[[rebuilt]]
committed = "views/900/aoraki_lu_SS.lib"
built     = "build/views_900/aoraki_lu_SS.lib"

[[rebuilt]]
committed = "views/900/aoraki_lu_TT.lib"
built     = "build/views_900/aoraki_lu_TT.lib"

[[rebuilt]]
committed = "views/900/aoraki_lu_FF.lib"
built     = "build/views_900/aoraki_lu_FF.lib"
