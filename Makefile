# ============================================================================
# Makefile: build, test and sign-off targets of Aoraki-LU
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/aoraki_lu.toml
PYTHON  ?= python3

.PHONY: ci ci-layout cases unit broadcast-check bench early check signoff power-sources own-checks picture

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off groups on the sources (4 threads) run beside the layout flow
# (8 threads).
ci: cases unit broadcast-check
	$(MAKE) --no-print-directory -j 2 bench ci-layout

ci-layout: ci-place
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early check

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) tests/model/test_fp32.py
	$(PYTHON) tests/model/test_lu.py
	$(PYTHON) tests/model/test_packets.py
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Unit tests of the arithmetic units
# ----------------------------------------------------------------------------
unit:
	tb/unit/run_fma.sh
	tb/unit/run_reciprocal.sh

# The broadcast-register argument of the specification (section 7.3) as an
# assertion bound into every lane, over every bench run, on the RTL
broadcast-check:
	tb/run_broadcast_check.sh --work build/broadcast_check

# ----------------------------------------------------------------------------
# Sign-off groups on the sources
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: build/flow/3_place.odb
	signoff run $(CONFIG) -j 4 --early build/flow/3_place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Full sign-off of the routed design
# ----------------------------------------------------------------------------
# Rebuilds what has changed, through the GDS and the leakage ECO, runs every
# check of the sign-off command in both modes on the closure's database
# (signoff/aoraki_lu.toml) and on the ECO's (signoff/aoraki_lu_eco.toml),
# and then the own checks (floorplan, scan shift through all eight chains,
# four-state reset, clock insertion and skew, the FMA's constant bits, the
# Vt mix, both final netlists in lockstep with the RTL). Every part always
# runs; the target fails if any failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
ECO_CONFIG   := signoff/aoraki_lu_eco.toml
signoff: build/flow/final.gds build/eco/final.gds views
	@failed=""; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) || failed="$$failed signoff:aoraki_lu"; \
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_ARGS) || failed="$$failed signoff:aoraki_lu_eco"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff: sign-off command and own checks passed"

# The feed points that sign-off reads are generated from the power grid and
# committed; this target fails when the grid has moved them.
power-sources: build/flow/2_4_pdn.odb
	openroad -python -exit -no_splash scripts/power_sources.py build/flow/2_4_pdn.odb build/flow/power_sources.toml
	cmp signoff/power_sources.toml build/flow/power_sources.toml

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------
check: build/flow/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py build/flow/3_place.odb flow/setup.tcl flow/floorplan.tcl

# Layout picture of the README: macros, cells coloured by unit, pins
picture: build/flow/final.odb
	openroad -python -exit -no_splash -threads 1 scripts/unit_picture.py build/flow/final.odb runs/final_layout.png

# ----------------------------------------------------------------------------
# Own checks of the routed design
# ----------------------------------------------------------------------------
# Utilization is judged on the placed scan-inserted netlist, before the tree
# and repair; the rest on the final database and netlist. The lockstep runs
# of both final netlists against the RTL go in the background (12
# simulations) while the others run. Every check runs, and the target fails
# if any of them failed.
own-checks: build/flow/final.gds build/eco/final.gds
	@failed=""; mkdir -p build/checks; \
	python3 scripts/rtl_lockstep.py build/flow/final.v --jobs 6 --work build/checks/rtl_lockstep_flow \
	  > build/checks/rtl_lockstep_flow.log 2>&1 & lockstep_flow=$$!; \
	python3 scripts/rtl_lockstep.py build/eco/final.v --jobs 6 --work build/checks/rtl_lockstep_eco \
	  > build/checks/rtl_lockstep_eco.log 2>&1 & lockstep_eco=$$!; \
	openroad -python -exit -no_splash scripts/check_floorplan.py build/flow/3_place.odb \
	  flow/setup.tcl flow/floorplan.tcl || failed="$$failed floorplan-placed"; \
	openroad -python -exit -no_splash scripts/check_floorplan.py build/eco/final.odb \
	  flow/setup.tcl flow/floorplan.tcl --util-informative || failed="$$failed floorplan-final"; \
	python3 scripts/scan_shift_sim.py build/eco/final.v build/flow/scan_chains.txt \
	  --work build/checks/shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_NETLIST=build/eco/final.v || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory check-clocks CLOCKS_DB=build/eco/final.odb || failed="$$failed clocks"; \
	$(MAKE) --no-print-directory check-constant-registers || failed="$$failed constant-registers"; \
	openroad -python -exit -no_splash scripts/vt_mix.py build/eco/final.odb --check \
	  --out build/checks/vt_mix.txt || failed="$$failed vt-mix"; \
	wait $$lockstep_flow || failed="$$failed rtl-lockstep-flow"; cat build/checks/rtl_lockstep_flow.log; \
	wait $$lockstep_eco || failed="$$failed rtl-lockstep-eco"; cat build/checks/rtl_lockstep_eco.log; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
-include flow/flow.mk
-include flow/backend.mk
-include flow/route.mk
-include checks/own_checks.mk
-include eco/eco.mk
-include flow/views.mk
