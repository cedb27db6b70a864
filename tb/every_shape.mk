# ============================================================================
# every_shape.mk: every panel shape against the cycle bound
# ============================================================================

PYTHON           ?= python3
EVERY_SHAPE_JOBS ?= 6
EVERY_SHAPE      := $(PYTHON) scripts/every_shape.py --jobs $(EVERY_SHAPE_JOBS)
EVERY_SHAPE_BAD  := build/every_shape_fault

.PHONY: every-shape every-shape-2-1 every-shape-sample worst-data-bound worst-data check-fault-every-shape

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every legal shape once without stalls, 3,976 panels in about one minute
every-shape:
	$(EVERY_SHAPE) --work build/every_shape

# Release 2.1's sequencer misses N(h, w) at two columns, so this run fails
every-shape-2-1: build/rtl_2_1/lu_sequencer.sv
	$(EVERY_SHAPE) --work build/every_shape_2_1 --sequencer build/rtl_2_1/lu_sequencer.sv

# Every width at 44 heights, 584 panels
every-shape-sample:
	$(EVERY_SHAPE) --work build/every_shape_sample --sample

# The slowest panels found for the tight shapes, one a shape
worst-data-bound:
	tb/run_case.sh worst_data_bound

# The data sweep of the tight shapes behind them (about 6 minutes)
worst-data:
	$(PYTHON) model/worst_data.py --jobs $(EVERY_SHAPE_JOBS) --work build/worst_data

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The sample with the first log of chunk 00 cut after its third result line,
# and with that line garbled. Each run must fail on the damaged log.
check-fault-every-shape:
	@mkdir -p $(EVERY_SHAPE_BAD)
	@for fault in truncate garble; do \
	  $(EVERY_SHAPE) --work $(EVERY_SHAPE_BAD) --sample --fault $$fault > $(EVERY_SHAPE_BAD)/$$fault.out 2>&1; \
	  echo $$? > $(EVERY_SHAPE_BAD)/$$fault.status; \
	done
	@failed=""; \
	for check in "truncate:every_shape_00: log ends without BENCH PASS or BENCH FAIL" \
	             "garble:every_shape_00: line [0-9]+: unparsed line: result 3: "; do \
	  fault=$${check%%:*}; pattern="^every_shape: problem: $${check#*:}"; \
	  if [ "$$(cat $(EVERY_SHAPE_BAD)/$$fault.status)" = 0 ]; then \
	    echo "fault every-shape-$$fault: NOT CAUGHT, the check passed"; failed="$$failed $$fault"; \
	  elif line=$$(grep -E -m1 -- "$$pattern" $(EVERY_SHAPE_BAD)/$$fault.out); then \
	    echo "fault every-shape-$$fault: caught: $$line"; \
	  else \
	    echo "fault every-shape-$$fault: the check failed, but no line matches '$$pattern'"; failed="$$failed $$fault"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi
