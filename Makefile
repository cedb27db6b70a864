# ============================================================================
# Makefile: build, test and sign-off targets of Aoraki-LU
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/aoraki_lu.toml
PYTHON  ?= python3

.PHONY: ci ci-layout cases unit bench early check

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
	signoff run $(CONFIG) -j 4 --only lock,design,bench,mutants --out build/signoff/bench

early: build/flow/3_place.odb
	signoff run $(CONFIG) -j 4 --early build/flow/3_place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------
check: build/flow/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py build/flow/3_place.odb flow/setup.tcl flow/floorplan.tcl

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
-include flow/flow.mk
-include flow/backend.mk
