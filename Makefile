# ============================================================================
# Makefile: build, test and sign-off targets of Aoraki-LU
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/aoraki_lu.toml
PYTHON  ?= python3

.PHONY: scan-enable-paths
.PHONY: ci ci-layout cases unit unit-reciprocal-full reciprocal-equiv bound-checks broadcast-check ram-access-check mutant-proofs bound-width-two pin-file check-stage-hash bench early check signoff power-sources own-checks own-checks-bin picture \
        lanes-two-drops lanes-four-drops check-fault-lane-pair lane-four-equiv check-fault-lane-four-equiv

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off groups on the sources (4 threads) run beside the layout flow
# (8 threads).
ci: cases unit bound-checks every-shape worst-data-bound check-fault-every-shape pin-file check-stage-hash check-fault-stage-hash \
    mutant-proofs check-fault-mutant-proofs lanes-two-drops lanes-four-drops check-fault-lane-pair \
    lane-four-equiv check-fault-lane-four-equiv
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

# The reciprocal over every fraction of its sweep exponents (about 6 minutes)
unit-reciprocal-full:
	tb/unit/run_reciprocal.sh --full

# The reciprocal against that of release 1.0, by k-induction (about 3 minutes)
reciprocal-equiv:
	@mkdir -p build/formal
	cd tests/formal && sby -f -d $(abspath build/formal/reciprocal) reciprocal_equiv.sby prove

# The cases that the seeded bench runs add, run once more without stalls,
# where the bench holds each panel to the interface's cycle bound
NEW_CASE_RUNS := --run +test=shapes_pivot_ties --run +test=short_fma_edges \
                 --run +test=malformed_drops --run +test=config_after_bank_pivots

# Assertions bound into the RTL from the testbench, over every bench run
# and the new cases without stalls: the broadcast-register argument of the
# specification (section 7.3), the FMA result against the lane's tag, the
# column turnaround and the update pass spacing
bound-checks:
	tb/run_bound_checks.sh --work build/bound_checks $(NEW_CASE_RUNS)

broadcast-check: bound-checks

# Reset, unload and pass schedule rules at the macro pins, over every bench
# run and the new cases without stalls
ram-access-check:
	tb/run_bound_checks.sh --work build/ram_access_check --checker tb/lu_ram_access_check.sv $(NEW_CASE_RUNS)

# Two-column panels of 2 to 60 rows against the interface's cycle bound,
# which release 2.1 missed from 17 rows (every shape: tb/every_shape.mk)
bound-width-two:
	tb/run_case.sh width_two_bound

# A mutant that changes no output under a reset of at least four cycles,
# and a scale start that asks for a prefetch always finds a slot in bank 1
mutant-proofs:
	@mkdir -p build/formal
	cd tests/formal && sby -f -d $(abspath build/formal/port_reset) port_reset.sby prove
	cd tests/formal && sby -f -d $(abspath build/formal/scale_prefetch) scale_prefetch.sby prove

# A source file with a committed change taken out: the patch reversed, and
# the result checked against the SHA-256 of the file before the change.
# Arguments: source, patch, SHA-256, message if the result differs
define reversed_file
	@mkdir -p $(@D)
	@rm -f $@.$$$$.tmp; patch -R -p1 -s -o - $(1) < $(2) > $@.$$$$.tmp \
	  && echo "$(3)  $@.$$$$.tmp" | sha256sum -c --quiet - \
	  || { rm -f $@.$$$$.tmp; echo "$(4)"; exit 1; }; \
	  mv -f $@.$$$$.tmp $@
endef

# ----------------------------------------------------------------------------
# Panel drops in column 0
# ----------------------------------------------------------------------------
# Panels dropped at each beat of column 0, each followed on the next edge by
# a good panel, at two lanes and at four. The drop log (tb/lu_drop_log.sv)
# fails the run if a header is not taken on the edge after its drop.
DROPS_RUN := tb/run_case.sh column_zero_drops --drops

lanes-two-drops:
	$(DROPS_RUN) --lanes 2 --work build/cases/column_zero_drops_2

lanes-four-drops:
	$(DROPS_RUN) --lanes 4 --work build/cases/column_zero_drops_4

# rtl/lu_lane.sv before the panel start cleared the two-lane pair register,
# from the committed change reversed and checked against that file's SHA-256
LANE_PAIR_DIR    := build/lane_pair_clear
LANE_PAIR_SHA256 := bff56185cef2a8e274ab11e58d4274863f294a88daabdaa3f45428d75076e516

$(LANE_PAIR_DIR)/lu_lane.sv: rtl/lu_lane.sv tests/faults/lane_pair_clear.patch
	$(call reversed_file,rtl/lu_lane.sv,tests/faults/lane_pair_clear.patch,$(LANE_PAIR_SHA256),lane_pair_clear: rtl/lu_lane.sv less the pair clear is not the file before it)

# Without the clear the case must fail on an output beat at two lanes, after
# a drop whose next header was taken on the next edge, and still pass at four
check-fault-lane-pair: $(LANE_PAIR_DIR)/lu_lane.sv
	@failed=""; \
	$(DROPS_RUN) --lanes 2 --work $(LANE_PAIR_DIR)/lanes_2 --replace rtl/lu_lane.sv $< > $(LANE_PAIR_DIR)/lanes_2.out 2>&1; \
	status=$$?; log=$(LANE_PAIR_DIR)/lanes_2/run.log; \
	next_edge=$$(grep -m1 '^drop log: panel dropped' $$log | awk '/a panel header$$/ && $$13 + 0 == $$7 + 1 {print "yes"}'); \
	if [ "$$status" = 0 ]; then \
	  echo "fault lane-pair at 2 lanes: NOT CAUGHT, the run passed"; failed="$$failed lanes-2"; \
	elif [ ! -s "$$log" ]; then \
	  cat $(LANE_PAIR_DIR)/lanes_2.out; echo "fault lane-pair at 2 lanes: no run log"; failed="$$failed lanes-2"; \
	elif [ "$$next_edge" != yes ]; then \
	  echo "fault lane-pair at 2 lanes: the run failed, but no drop was followed by a header on the next edge"; \
	  failed="$$failed lanes-2"; \
	elif line=$$(grep -E -m1 '^BENCH FAIL: output beat [0-9]+ ' $$log); then \
	  echo "fault lane-pair at 2 lanes: caught: $$line"; \
	else \
	  echo "fault lane-pair at 2 lanes: the run failed, but not on an output beat"; failed="$$failed lanes-2"; \
	fi; \
	if $(DROPS_RUN) --lanes 4 --work $(LANE_PAIR_DIR)/lanes_4 --replace rtl/lu_lane.sv $< > $(LANE_PAIR_DIR)/lanes_4.out 2>&1; then \
	  echo "fault lane-pair at 4 lanes: passes, as the four-lane branch never had the fault"; \
	else \
	  cat $(LANE_PAIR_DIR)/lanes_4.out; echo "fault lane-pair at 4 lanes: the run failed"; failed="$$failed lanes-4"; \
	fi; \
	if [ -n "$$failed" ]; then exit 1; fi

# The design with lu_lane.sv before the pair clear against rtl/, both
# flattened at four lanes and proven equivalent (about a minute)
LANE_EQUIV_DIR := build/lane_four_equiv
LANE_EQUIV     := timeout 1200 yosys -q -c tests/formal/lane_four_equiv.tcl
DESIGN_RTL      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lane-four-equiv: $(LANE_PAIR_DIR)/lu_lane.sv
	@mkdir -p $(LANE_EQUIV_DIR); rm -f $(LANE_EQUIV_DIR)/lanes_4.log $(LANE_EQUIV_DIR)/lanes_4.out
	@EQUIV_LANES=4 EQUIV_BEFORE=$< EQUIV_FILES="$(DESIGN_RTL)" \
	  $(LANE_EQUIV) -l $(LANE_EQUIV_DIR)/lanes_4.log > $(LANE_EQUIV_DIR)/lanes_4.out 2>&1 \
	  || { tail -n 20 $(LANE_EQUIV_DIR)/lanes_4.out $(LANE_EQUIV_DIR)/lanes_4.log; echo "lane-four-equiv: FAIL, see $(LANE_EQUIV_DIR)/lanes_4.log"; exit 1; }
	@grep -E '^ +Of those cells [1-9][0-9]* are proven and 0 are unproven\.$$' $(LANE_EQUIV_DIR)/lanes_4.log
	@echo "lane-four-equiv: four lanes equivalent before and after the pair clear: PASS"

# The same proof at two lanes, where the pair clear is built in, must leave
# a cell unproven (about a minute)
LANE_EQUIV_BAD := build/checks/bad/lane_equiv

check-fault-lane-four-equiv: $(LANE_PAIR_DIR)/lu_lane.sv
	@rm -rf $(LANE_EQUIV_BAD) && mkdir -p $(LANE_EQUIV_BAD)
	@EQUIV_LANES=2 EQUIV_BEFORE=$< EQUIV_FILES="$(DESIGN_RTL)" \
	  $(LANE_EQUIV) -l $(LANE_EQUIV_BAD)/lanes_2.log > $(LANE_EQUIV_BAD)/lanes_2.out 2>&1; \
	  status=$$?; pattern="^ERROR: Found [0-9]+ unproven [$$]equiv cells in 'equiv_status -assert'\.$$"; \
	  if [ $$status = 0 ]; then echo "fault lane-four-equiv: NOT CAUGHT, the check passed at two lanes"; exit 1; fi; \
	  if ! line=$$(grep -E -m1 -- "$$pattern" $(LANE_EQUIV_BAD)/lanes_2.log); then \
	    echo "fault lane-four-equiv: the check failed, but no line matches '$$pattern'"; exit 1; fi; \
	  echo "fault lane-four-equiv: caught: $$line"

# ----------------------------------------------------------------------------
# Sign-off groups on the sources
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Both bins' constraints on the placed database
early: build/flow/3_place.odb
	@failed=""; \
	signoff run $(CONFIG) -j 2 --early build/flow/3_place.odb --out build/signoff/early \
	  > build/signoff_early.log 2>&1 & first=$$!; \
	signoff run signoff/aoraki_lu_900.toml -j 2 --early build/flow/3_place.odb --out build/signoff/early_900 \
	  > build/signoff_early_900.log 2>&1 & second=$$!; \
	wait $$first || failed="$$failed aoraki_lu"; \
	wait $$second || failed="$$failed aoraki_lu_900"; \
	cat build/signoff_early.log build/signoff_early_900.log; \
	if [ -n "$$failed" ]; then echo "early failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Full sign-off of both speed bins
# ----------------------------------------------------------------------------
# One layout is closed at 1111 ps. The leakage ECO runs on it once per bin:
# build/eco at 1250 ps (800 MHz) and build/eco_900 at 1111 ps (900 MHz).
#
#   signoff/aoraki_lu.toml          closure database, 800 MHz
#   signoff/aoraki_lu_900.toml      closure database, 900 MHz
#   signoff/aoraki_lu_eco.toml      800 MHz bin after its leakage ECO
#   signoff/aoraki_lu_eco_900.toml  900 MHz bin after its leakage ECO
#
# Everything that has changed is rebuilt first: the flow to GDS, both ECOs
# and both sets of views. The configurations then run two at a time, and
# the own checks follow on both bins. Every part always runs, and the
# target fails if any part failed. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS    ?=
SIGNOFF_CONFIGS := aoraki_lu aoraki_lu_900 aoraki_lu_eco aoraki_lu_eco_900
signoff: build/feco/final.gds build/feco/reports/changes.txt
	$(MAKE) --no-print-directory eco eco-900
	$(MAKE) --no-print-directory views views-900
	@failed=""; \
	signoff run signoff/aoraki_lu.toml -j 7 $(SIGNOFF_ARGS) > build/signoff_aoraki_lu.log 2>&1 & first=$$!; \
	signoff run signoff/aoraki_lu_900.toml -j 7 $(SIGNOFF_ARGS) > build/signoff_aoraki_lu_900.log 2>&1 & second=$$!; \
	wait $$first || failed="$$failed signoff:aoraki_lu"; \
	wait $$second || failed="$$failed signoff:aoraki_lu_900"; \
	signoff run signoff/aoraki_lu_eco.toml -j 7 $(SIGNOFF_ARGS) > build/signoff_aoraki_lu_eco.log 2>&1 & first=$$!; \
	signoff run signoff/aoraki_lu_eco_900.toml -j 7 $(SIGNOFF_ARGS) > build/signoff_aoraki_lu_eco_900.log 2>&1 & second=$$!; \
	wait $$first || failed="$$failed signoff:aoraki_lu_eco"; \
	wait $$second || failed="$$failed signoff:aoraki_lu_eco_900"; \
	for config in $(SIGNOFF_CONFIGS); do echo "== signoff/$$config.toml"; cat build/signoff_$$config.log; done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff: sign-off command and own checks passed"

# Endpoints and worst setup and hold from scan_en in mode shift on a bin's
# ECO database at SS and FF, with scan_en free and with it held at 1
# (reports/scan_enable.CORNER.txt); OWN_ECO names the bin
scan-enable-paths:
	@test -f $(OWN_ECO)/final.odb || { echo "scan-enable-paths: no $(OWN_ECO)/final.odb"; exit 1; }
	@mkdir -p $(OWN_ECO)/logs $(OWN_ECO)/reports
	@for corner in ss ff; do \
	  echo "== eco/scan_enable_paths.tcl at $$corner on $(OWN_ECO)"; \
	  env ECO_DIR=$(OWN_ECO)/scan_enable ECO_START=$(OWN_ECO)/final.odb ECO_CORNER=$$corner \
	    ECO_REPORT=$(OWN_ECO)/reports/scan_enable.$$corner.txt $(ECO_OPENROAD) eco/scan_enable_paths.tcl \
	    > $(OWN_ECO)/logs/scan_enable.$$corner.log 2>&1 || { tail -n 20 $(OWN_ECO)/logs/scan_enable.$$corner.log; exit 1; }; \
	  tail -n 1 $(OWN_ECO)/logs/scan_enable.$$corner.log; head -n 3 $(OWN_ECO)/reports/scan_enable.$$corner.txt; \
	done

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------
# The pins of release 1.0, fixed in flow/pins.tsv, must be those of the
# committed LEF view
pin-file:
	@mkdir -p build
	$(PYTHON) scripts/pin_file.py views/aoraki_lu.lef build/pins.tsv
	cmp flow/pins.tsv build/pins.tsv

# Four makes at once on one stage hash file, on one out-of-date stage, and
# on the GDS, leakage ECO, view and placement-check steps; then a make that
# meets a stage, and a step, whose run fails after writing part of its output
check-stage-hash:
	scripts/stage_hash_race.sh --work build/checks/stage_hash
	scripts/stage_run_race.sh
	scripts/step_run_race.sh
	scripts/step_fail_race.sh

check: build/flow/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py build/flow/3_place.odb flow/setup.tcl flow/floorplan.tcl

# Layout picture of the README: macros, cells coloured by unit, pins
picture: build/feco/final.odb
	openroad -python -exit -no_splash -threads 1 scripts/unit_picture.py build/feco/final.odb runs/final_layout.png \
	  --mark 'u_sequencer/eco22_*'

# ----------------------------------------------------------------------------
# Own checks of the routed design
# ----------------------------------------------------------------------------
# Utilization is judged on the placed scan-inserted netlist, before the tree
# and repair. The closure's final netlist runs in lockstep with the RTL, and
# then each bin's ECO database and netlist gets the rest (own-checks-bin).
# Every check runs, and the target fails if any of them failed.
own-checks: build/feco/final.gds
	$(MAKE) --no-print-directory eco eco-900
	@failed=""; mkdir -p build/checks; \
	python3 scripts/rtl_lockstep.py build/feco/final.v --jobs 4 --work build/checks/rtl_lockstep_flow \
	  > build/checks/rtl_lockstep_flow.log 2>&1 & lockstep_flow=$$!; \
	openroad -python -exit -no_splash scripts/check_floorplan.py build/flow/3_place.odb \
	  flow/setup.tcl flow/floorplan.tcl || failed="$$failed floorplan-placed"; \
	$(MAKE) --no-print-directory check-constant-registers || failed="$$failed constant-registers"; \
	$(MAKE) --no-print-directory own-checks-bin OWN_ECO=build/eco CHECKS_PERIOD_PS=1250 || failed="$$failed bin-800"; \
	$(MAKE) --no-print-directory own-checks-bin OWN_ECO=build/eco_900 CHECKS_PERIOD_PS=1111 || failed="$$failed bin-900"; \
	wait $$lockstep_flow || failed="$$failed rtl-lockstep-flow"; cat build/checks/rtl_lockstep_flow.log; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# One bin's ECO database and netlist, with its reports under
# build/checks/BIN, where BIN is the ECO's folder name
OWN_ECO ?= build/eco
OWN_DIR  = build/checks/$(notdir $(OWN_ECO))
own-checks-bin:
	@failed=""; mkdir -p $(OWN_DIR); \
	python3 scripts/rtl_lockstep.py $(OWN_ECO)/final.v --jobs 6 --work $(OWN_DIR)/rtl_lockstep \
	  > $(OWN_DIR)/rtl_lockstep.log 2>&1 & lockstep=$$!; \
	openroad -python -exit -no_splash scripts/check_floorplan.py $(OWN_ECO)/final.odb \
	  flow/setup.tcl flow/floorplan.tcl --util-informative || failed="$$failed floorplan-final"; \
	python3 scripts/scan_shift_sim.py $(OWN_ECO)/final.v build/flow/scan_chains.txt \
	  --work $(OWN_DIR)/shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_NETLIST=$(OWN_ECO)/final.v \
	  CHECKS_DIR=$(OWN_DIR) || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory check-clocks CLOCKS_DB=$(OWN_ECO)/final.odb CLOCKS_SPEF=$(OWN_ECO)/final.spef CHECKS_DIR=$(OWN_DIR) \
	  || failed="$$failed clocks"; \
	openroad -python -exit -no_splash scripts/vt_mix.py $(OWN_ECO)/final.odb --check \
	  --out $(OWN_DIR)/vt_mix.txt || failed="$$failed vt-mix"; \
	wait $$lockstep || failed="$$failed rtl-lockstep"; cat $(OWN_DIR)/rtl_lockstep.log; \
	if [ -n "$$failed" ]; then echo "own-checks $(OWN_ECO) failed:$$failed"; exit 1; fi; \
	echo "own-checks $(OWN_ECO): all passed"

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
# The flow builds release 2.1's layout from release 2.1's RTL, and the
# functional ECO (eco/functional) carries the corrected RTL of rtl/ into it.
# Release 2.1's RTL is rtl/ with the ECO's change to the sequencer taken
# out (eco/functional/rtl_2_2.patch, reversed), checked against the SHA-256
# of release 2.1's file.
RTL_2_1_DIR    := build/rtl_2_1
RTL_2_1_SHA256 := cb324a6e805611b68f7b5d522143363c1576f81b805738df25f6f0a0ade919be
FLOW_RTL       := $(filter-out rtl/lu_sequencer.sv,$(wildcard rtl/*.sv)) $(RTL_2_1_DIR)/lu_sequencer.sv

$(RTL_2_1_DIR)/lu_sequencer.sv: rtl/lu_sequencer.sv eco/functional/rtl_2_2.patch
	$(call reversed_file,rtl/lu_sequencer.sv,eco/functional/rtl_2_2.patch,$(RTL_2_1_SHA256),rtl_2_1: rtl/lu_sequencer.sv less the ECO's change is not release 2.1's file)

# Both bins' leakage ECOs start from the closure with the functional ECO
ECO_START := build/feco/final.odb
ECO_SPEF  := build/feco/final.spef

-include flow/flow.mk
-include flow/backend.mk
-include flow/route.mk
-include eco/functional/functional.mk
-include checks/own_checks.mk
-include tb/every_shape.mk
-include eco/eco.mk
-include flow/views.mk
