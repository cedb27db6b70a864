# ============================================================================
# aoraki_lu.toml: sign-off configuration of the engine
# ============================================================================

# signoff/feco_frozen.toml holds the functional ECO to release 2.1's closure
include = ["signoff/aoraki_lu.limits.toml", "signoff/power_sources.toml", "signoff/feco_frozen.toml"]
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------
[vars]
flow    = "build/feco"  # the closure with the functional ECO; -D flow=FOLDER judges another run
release = "build/flow"  # release 2.1's closure, where the functional ECO starts

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }     # 800 MHz bin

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
