# ============================================================================
# config.mk: synthesis settings of aoraki_lu for the ORFS flow
# ============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME        = aoraki_lu
export DESIGN_NICKNAME    = aoraki_lu
export PLATFORM           = asap7

LANES                    ?= 4
FLOW_RTL                 ?= $(wildcard $(FLOW_ROOT)/rtl/*.sv)
export VERILOG_FILES      = $(FLOW_RTL)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(FLOW_ROOT)/flow/aoraki_lu.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS    = $(PLATFORM_HOME)/asap7/lef/fakeram_256x128.lef \
                            $(PLATFORM_HOME)/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_HOME)/asap7/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY    = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The first flavour gives the flops and clock buffers. RVT stays in the list
# because the clock gate wrapper instantiates the RVT gate by name.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Flip-flops keep the RTL's names, bit indices and state encoding, so that
# the netlist compares with the RTL register by register (see the script).
export SYNTH_CANONICALIZE_TCL  = $(FLOW_ROOT)/flow/synth_canonicalize.tcl

# Ripple adders from the stock map and Yosys's generic ABC pass both cost
# about 150 ps at 800 MHz on multipliers, so the mapping is left to ABC's
# delay script alone.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = $(CORE_PERIOD_PS)

export NUM_CORES               = 8
