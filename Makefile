# ============================================================================
# Makefile: build, test and sign-off targets of Aoraki-LU
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/aoraki_lu.toml
JOBS    ?= 8
PYTHON  ?= python3

.PHONY: ci cases unit bench mutants early check

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: cases unit bench ci-place early check

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) tests/model/test_fp32.py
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
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/bench

early:
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/3_place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
-include flow/flow.mk
