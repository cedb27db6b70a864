# ============================================================================
# Makefile: build, test and sign-off targets of Aoraki-LU
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/aoraki_lu.toml
PYTHON  ?= python3

.PHONY: ci ci-layout cases unit bench early check signoff power-sources own-checks

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off groups on the sources (4 threads) run beside the layout flow
# (8 threads).
ci: cases unit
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
# Rebuilds what has changed, through the GDS, and runs every check in both
# modes. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: build/flow/final.gds
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS)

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

# ----------------------------------------------------------------------------
# Own checks of the routed design
# ----------------------------------------------------------------------------
# Utilization is judged on the placed scan-inserted netlist, before the tree
# and repair; the rest on the final database and netlist. Every check runs,
# and the target fails if any of them failed.
own-checks: build/flow/final.gds
	@failed=""; \
	openroad -python -exit -no_splash scripts/check_floorplan.py build/flow/3_place.odb \
	  flow/setup.tcl flow/floorplan.tcl || failed="$$failed floorplan-placed"; \
	openroad -python -exit -no_splash scripts/check_floorplan.py build/flow/final.odb \
	  flow/setup.tcl flow/floorplan.tcl --util-informative || failed="$$failed floorplan-final"; \
	python3 scripts/scan_shift_sim.py build/flow/final.v build/flow/scan_chains.txt \
	  --work build/checks/shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory check-four-state || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory check-clocks || failed="$$failed clocks"; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
-include flow/flow.mk
-include flow/backend.mk
-include flow/route.mk
-include checks/own_checks.mk
