# ============================================================================
# own_checks.mk: four-state reset simulation, clock tree and clock gating
# checks, and the bad inputs on which each of them must fail
# ============================================================================
#
#   make check-four-state [FOUR_STATE_NETLIST=build/flow/final.v]
#   make check-clocks     [CLOCKS_DB=build/flow/final.odb] [CLOCKS_SPEF=build/flow/final.spef]
#                         [CLOCKS_CORNERS="SS TT FF"] [CLOCKS_SDC=constraints/func.sdc]
#   make check-rtl-lockstep [LOCKSTEP_NETLIST=build/eco/final.v] [LOCKSTEP_JOBS=7]
#   make check-own-faults [FAULT_NETLIST=...] [FAULT_DB=...] [FAULT_CORNER=TT]
#
# CLOCKS_SPEF=none uses placement estimates instead of extracted parasitics.
# Logs are written to build/checks/.

SHELL := /bin/bash

CHECKS_DIR         := build/checks
FOUR_STATE_NETLIST ?= build/flow/final.v
CLOCKS_DB          ?= build/flow/final.odb
CLOCKS_SPEF        ?= build/flow/final.spef
CLOCKS_SDC         ?= constraints/func.sdc
CLOCKS_CORNERS     ?= SS TT FF
FAULT_NETLIST      ?= $(FOUR_STATE_NETLIST)
FAULT_DB           ?= $(CLOCKS_DB)
FAULT_CORNER       ?= TT
LOCKSTEP_NETLIST   ?= build/eco/final.v
LOCKSTEP_JOBS      ?= 7
CHECKS_PERIOD_PS   ?= 1250
CHECKS_OPENROAD    := env CORE_PERIOD_PS=$(CHECKS_PERIOD_PS) openroad -no_init -no_splash -threads 4 -exit

.PHONY: check-four-state check-clocks check-constant-registers check-rtl-lockstep check-own-faults
.PHONY: check-fault-reset-tied check-fault-slow-leaf check-fault-bypass check-fault-missing
.PHONY: check-fault-constant-bit check-fault-lockstep check-fault-reciprocal-equiv check-fault-mutant-proofs check-fault-pins check-fault-bound-checks
.PHONY: check-fault-eco-markers check-fault-splice check-fault-frozen check-fault-stage-hash

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-four-state:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; python3 scripts/four_state_sim.py $(FOUR_STATE_NETLIST) --work $(CHECKS_DIR)/four_state \
	  | tee $(CHECKS_DIR)/four_state.log

# One OpenROAD session per corner; every corner runs, and the target fails
# if any of them fails.
check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for corner in $(CLOCKS_CORNERS); do \
	  echo "== check_clocks.tcl at $$corner"; \
	  CHECK_DB=$(CLOCKS_DB) CHECK_SPEF=$(CLOCKS_SPEF) CHECK_CORNER=$$corner CHECK_SDC=$(CLOCKS_SDC) \
	    $(CHECKS_OPENROAD) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks_$$corner.log 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep -v '^\[INFO' $(CHECKS_DIR)/clocks_$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "check-clocks failed at$$failed"; exit 1; fi

# The FMA's stage-2 row 0, bits 74:49, is wired to 1 in the RTL in place of
# registers: a SAT proof on the RTL that the product logic gives 1 there.
check-constant-registers:
	@python3 scripts/constant_registers.py --work $(CHECKS_DIR)/constant_registers

# The final netlist and the RTL side by side over every case of tests/cases,
# with scan_en = 0 and random scan_in: every output and every RAM access is
# compared in each cycle. It stands in for the sign-off command's rtl
# registers item, whose verdict follows the scan flops' SI wiring
# (signoff/pending). A simulation, not a proof.
check-rtl-lockstep:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; python3 scripts/rtl_lockstep.py $(LOCKSTEP_NETLIST) --jobs $(LOCKSTEP_JOBS) \
	  --work $(CHECKS_DIR)/rtl_lockstep | tee $(CHECKS_DIR)/rtl_lockstep.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each target builds one bad input under build/checks/bad/ and passes only
# if the check fails on it with the line named by the pattern.
# $(call expect_failure,name,log,extended regular expression)
define expect_failure
@if [ "$$(cat $(2).status)" = 0 ]; then echo "fault $(1): NOT CAUGHT, the check passed"; exit 1; fi; \
	if ! line=$$(grep -E -m1 -- '$(3)' $(2)); then \
	  echo "fault $(1): the check failed, but no line matches '$(3)'"; exit 1; fi; \
	echo "fault $(1): caught: $$line"
endef

BAD_DIR := $(CHECKS_DIR)/bad

check-own-faults: check-fault-reciprocal-equiv check-fault-reset-tied check-fault-slow-leaf check-fault-bypass check-fault-missing \
                  check-fault-constant-bit check-fault-lockstep check-fault-pins check-fault-bound-checks \
                  check-fault-eco-markers check-fault-splice check-fault-frozen check-fault-stage-hash check-fault-mutant-proofs eco-vt-faults
	@echo "check-own-faults: every bad input was caught"

# The reset input of the status_error register's D logic tied to its
# inactive level, so the register keeps its unknown start value.
check-fault-reset-tied:
	@mkdir -p $(BAD_DIR)
	@python3 scripts/four_state_sim.py --write-bad $(BAD_DIR)/reset_tied.v $(FAULT_NETLIST)
	@python3 scripts/four_state_sim.py $(BAD_DIR)/reset_tied.v --work $(BAD_DIR)/four_state \
	  > $(BAD_DIR)/reset_tied.log 2>&1; echo $$? > $(BAD_DIR)/reset_tied.log.status
	$(call expect_failure,reset-tied,$(BAD_DIR)/reset_tied.log,^netlist +status_error +first unknown x at E1;.*FAIL$$)

# The clock buffer that drives reset_core becomes an HB1xp67: skew fails
# with the latest arrival on that buffer's leaf net.
check-fault-slow-leaf:
	@mkdir -p $(BAD_DIR)
	@set -o pipefail; CHECK_DB=$(FAULT_DB) CHECK_WRITE_BAD=slow_leaf CHECK_BAD_DB=$(BAD_DIR)/slow_leaf.odb \
	  $(CHECKS_OPENROAD) scripts/check_clocks.tcl | grep -v '^\[INFO' | tee $(BAD_DIR)/slow_leaf.build.log
	@CHECK_DB=$(BAD_DIR)/slow_leaf.odb CHECK_SPEF=none CHECK_CORNER=$(FAULT_CORNER) \
	  $(CHECKS_OPENROAD) scripts/check_clocks.tcl > $(BAD_DIR)/slow_leaf.log 2>&1; \
	  echo $$? > $(BAD_DIR)/slow_leaf.log.status
	@if [ "$$(cat $(BAD_DIR)/slow_leaf.log.status)" = 0 ]; then echo "fault slow-leaf: NOT CAUGHT, the check passed"; exit 1; fi; \
	  net=$$(sed -n 's/.* driving \([^ ]*\) .*/\1/p' $(BAD_DIR)/slow_leaf.build.log); \
	  test -n "$$net" || { echo "fault slow-leaf: no leaf net in the build log"; exit 1; }; \
	  line=$$(grep -E -m1 -- '^skew +[0-9.]+ ps: latest .* FAIL$$' $(BAD_DIR)/slow_leaf.log) \
	    || { echo "fault slow-leaf: the check failed, but the skew line did not fail"; exit 1; }; \
	  case "$${line%%earliest*}" in *"($$net)"*) ;; *) echo "fault slow-leaf: the latest arrival is not on $$net: $$line"; exit 1;; esac; \
	  echo "fault slow-leaf: caught: $$line"

# The flip-flops of the largest clock gates, 15% of all, moved onto the
# gates' own clock nets.
check-fault-bypass:
	@mkdir -p $(BAD_DIR)
	@set -o pipefail; CHECK_DB=$(FAULT_DB) CHECK_WRITE_BAD=bypass CHECK_BAD_DB=$(BAD_DIR)/bypass.odb \
	  $(CHECKS_OPENROAD) scripts/check_clocks.tcl | grep -v '^\[INFO'
	@CHECK_DB=$(BAD_DIR)/bypass.odb CHECK_SPEF=none CHECK_CORNER=$(FAULT_CORNER) \
	  $(CHECKS_OPENROAD) scripts/check_clocks.tcl > $(BAD_DIR)/bypass.log 2>&1; \
	  echo $$? > $(BAD_DIR)/bypass.log.status
	$(call expect_failure,bypass,$(BAD_DIR)/bypass.log,^gated +[0-7]?[0-9]\.[0-9]% .*FAIL$$)

# A missing netlist and a missing database
check-fault-missing:
	@mkdir -p $(BAD_DIR)
	@python3 scripts/four_state_sim.py $(BAD_DIR)/missing.v --work $(BAD_DIR)/four_state \
	  > $(BAD_DIR)/missing_netlist.log 2>&1; echo $$? > $(BAD_DIR)/missing_netlist.log.status
	$(call expect_failure,missing-netlist,$(BAD_DIR)/missing_netlist.log,^inputs +files +not found: .*missing\.v.*FAIL$$)
	@CHECK_DB=$(BAD_DIR)/missing.odb CHECK_SPEF=none CHECK_CORNER=$(FAULT_CORNER) \
	  $(CHECKS_OPENROAD) scripts/check_clocks.tcl > $(BAD_DIR)/missing_db.log 2>&1; \
	  echo $$? > $(BAD_DIR)/missing_db.log.status
	$(call expect_failure,missing-database,$(BAD_DIR)/missing_db.log,^run +cannot check: .*missing\.odb not found.*FAIL$$)

# Bit 200 of the same level, which is not constant, claimed constant 1
check-fault-constant-bit:
	@mkdir -p $(BAD_DIR)
	@python3 scripts/constant_registers.py --bits 200:200 --work $(BAD_DIR)/constant_bit \
	  > $(BAD_DIR)/constant_bit.log 2>&1; echo $$? > $(BAD_DIR)/constant_bit.log.status
	$(call expect_failure,constant-bit,$(BAD_DIR)/constant_bit.log,^constant +level_4 bits 200:200 .*counterexample.*FAIL$$)

# in_valid moved three M4 tracks along the west edge, clk moved from M5 to
# M7, and a missing pin file
FLOORPLAN_CHECK := openroad -python -exit -no_splash -threads 1 scripts/check_floorplan.py

check-fault-pins:
	@mkdir -p $(BAD_DIR)
	@set -o pipefail; for kind in moved layer; do \
	  $(FLOORPLAN_CHECK) $(FAULT_DB) --write-bad $$kind $(BAD_DIR)/pins_$$kind.odb 2>&1 | grep -v '^\[' || exit 1; \
	  $(FLOORPLAN_CHECK) $(BAD_DIR)/pins_$$kind.odb flow/setup.tcl flow/floorplan.tcl --util-informative \
	    > $(BAD_DIR)/pins_$$kind.log 2>&1; echo $$? > $(BAD_DIR)/pins_$$kind.log.status; \
	done
	$(call expect_failure,pin-moved,$(BAD_DIR)/pins_moved.log,^pin file +1 of [0-9]+ differ from .*: in_valid M4 west at .*FAIL$$)
	$(call expect_failure,pin-layer,$(BAD_DIR)/pins_layer.log,^pin file +1 of [0-9]+ differ from .*: clk M7 south at .*FAIL$$)
	@$(FLOORPLAN_CHECK) $(FAULT_DB) flow/setup.tcl flow/floorplan.tcl --util-informative --pin-file $(BAD_DIR)/missing.tsv \
	  > $(BAD_DIR)/pins_missing.log 2>&1; echo $$? > $(BAD_DIR)/pins_missing.log.status
	$(call expect_failure,pin-file-missing,$(BAD_DIR)/pins_missing.log,^pin file +cannot check: .*missing\.tsv.*FAIL$$)

# The ECO stage's fresh check of the router's markers (flow/eco_route.tcl):
# an M2 rectangle of another net drawn over the first marker of the detailed
# route stage's report must stand as a marker
FAULT_ROUTED_DB ?= build/flow/5_2_detail_route.odb
# The detailed route stage leaves no marker since release 2.1, so the fault
# draws over a marker written here on an M2 wire of u_sequencer/_0005_
FAULT_MARKERS   ?= tests/faults/eco_markers.rpt

check-fault-eco-markers:
	@mkdir -p $(BAD_DIR)
	@set -o pipefail; FAULT_ROUTED_DB=$(FAULT_ROUTED_DB) FAULT_MARKERS=$(FAULT_MARKERS) FAULT_OUT=$(BAD_DIR)/eco_markers.tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(CHECKS_OPENROAD) tests/faults/eco_markers.tcl > $(BAD_DIR)/eco_markers.log 2>&1 \
	  || { tail -n 20 $(BAD_DIR)/eco_markers.log; exit 1; }
	@line=$$(grep -E -m1 '^eco markers fault: [1-9][0-9]* of [0-9]+ markers stand' $(BAD_DIR)/eco_markers.log) \
	  || { echo "fault eco-markers: NOT CAUGHT: $$(grep '^eco markers fault' $(BAD_DIR)/eco_markers.log)"; exit 1; }; \
	  echo "fault eco-markers: caught: $$line"

# The functional ECO's wire copy with each wire's last entry left out: the
# copy read back must differ from the scratch wire, and splice.py must stop
# without writing its database. Reads the intermediate databases of the
# ECO's held routing (make feco).
FAULT_FECO_DIR ?= build/feco
check-fault-splice:
	@rm -rf $(BAD_DIR)/splice && mkdir -p $(BAD_DIR)/splice
	@cp --parents eco/functional/splice.py $(BAD_DIR)/splice/ && patch -s -d $(BAD_DIR)/splice -p1 < tests/faults/splice_drop.patch
	@openroad -python -exit -no_splash $(BAD_DIR)/splice/eco/functional/splice.py $(FAULT_FECO_DIR)/1_patch_placed.odb \
	  $(FAULT_FECO_DIR)/1_patch_scratch.odb $(FAULT_FECO_DIR)/reports/1_patch.nets.txt \
	  $(FAULT_FECO_DIR)/reports/1_patch.released.txt $(BAD_DIR)/splice/out.odb > $(BAD_DIR)/splice.log 2>&1; \
	  echo $$? > $(BAD_DIR)/splice.log.status
	@if [ -e $(BAD_DIR)/splice/out.odb ]; then echo "fault splice: NOT CAUGHT, the database was written"; exit 1; fi
	$(call expect_failure,splice,$(BAD_DIR)/splice.log,^splice: the copy of net .* differs from its scratch wire$$)

# The [frozen] table's generator given a released-net list without the first
# net that compare.py finds rerouted: a net with a new wire that the ECO did
# not name must stop it. Reads run h1's committed lists.
FAULT_FROZEN_DIR ?= runs/release_2_2/h1
check-fault-frozen:
	@rm -rf $(BAD_DIR)/frozen && mkdir -p $(BAD_DIR)/frozen
	@first=$$(awk -F'\t' '$$1 == "rerouted" {print $$2; exit}' $(FAULT_FROZEN_DIR)/changes.txt); \
	  [ -n "$$first" ] || { echo "fault frozen: no rerouted net in $(FAULT_FROZEN_DIR)/changes.txt"; exit 1; }; \
	  awk -F'\t' -v net="$$first" '$$1 != net' $(FAULT_FROZEN_DIR)/1_patch.released.txt > $(BAD_DIR)/frozen/released.txt; \
	  grep -v -x -F -- "$$first" $(FAULT_FROZEN_DIR)/1_patch.nets.txt > $(BAD_DIR)/frozen/nets.txt; \
	  $(PYTHON) eco/functional/frozen.py $(FAULT_FROZEN_DIR)/changes.txt $(FAULT_FROZEN_DIR)/cones.log build/flow/final.odb \
	    $(BAD_DIR)/frozen/out.toml $(BAD_DIR)/frozen/nets.txt $(BAD_DIR)/frozen/released.txt > $(BAD_DIR)/frozen.log 2>&1; \
	  echo $$? > $(BAD_DIR)/frozen.log.status
	@if [ -e $(BAD_DIR)/frozen/out.toml ]; then echo "fault frozen: NOT CAUGHT, the table was written"; exit 1; fi
	$(call expect_failure,frozen,$(BAD_DIR)/frozen.log,^frozen: [0-9]+ nets with new wires that the ECO did not route)

# The stage hash written by every make into one shared temporary file and
# without the stage's lock, as before both fixes: four makes at once must
# change or fail to write it. Then the stage's lock taken out: four makes at
# once on an out-of-date stage must run it more than once. Last, the lock of
# the ECO's first step taken out: four makes at once must run it more than
# once.
check-fault-stage-hash:
	@rm -rf $(BAD_DIR)/stage_hash && mkdir -p $(BAD_DIR)/stage_hash/flow
	@cp flow/flow.mk $(BAD_DIR)/stage_hash/flow/ && patch -s -d $(BAD_DIR)/stage_hash -p1 < tests/faults/stage_hash_shared.patch
	@scripts/stage_hash_race.sh --flow-mk $(BAD_DIR)/stage_hash/flow/flow.mk --work $(BAD_DIR)/stage_hash/work \
	  > $(BAD_DIR)/stage_hash.log 2>&1; echo $$? > $(BAD_DIR)/stage_hash.log.status
	$(call expect_failure,stage-hash,$(BAD_DIR)/stage_hash.log,^stage hash +([1-9][0-9]* of [0-9]+ rounds changed|make failed in round).*FAIL$$)
	@rm -rf $(BAD_DIR)/stage_lock && mkdir -p $(BAD_DIR)/stage_lock/flow
	@cp flow/flow.mk $(BAD_DIR)/stage_lock/flow/ && patch -s -d $(BAD_DIR)/stage_lock -p1 < tests/faults/stage_lock_removed.patch
	@scripts/stage_run_race.sh --flow-mk $(BAD_DIR)/stage_lock/flow/flow.mk \
	  > $(BAD_DIR)/stage_lock.log 2>&1; echo $$? > $(BAD_DIR)/stage_lock.log.status
	$(call expect_failure,stage-lock,$(BAD_DIR)/stage_lock.log,^stage run +round [0-9]+ ran the stage [2-9][0-9]* times$$)
	@rm -rf $(BAD_DIR)/step_lock && mkdir -p $(BAD_DIR)/step_lock
	@cp --parents flow/flow.mk flow/route.mk eco/eco.mk flow/views.mk $(BAD_DIR)/step_lock/ \
	  && patch -s -d $(BAD_DIR)/step_lock -p1 < tests/faults/step_lock_removed.patch
	@scripts/step_run_race.sh --tree $(BAD_DIR)/step_lock --rounds 1 \
	  > $(BAD_DIR)/step_lock.log 2>&1; echo $$? > $(BAD_DIR)/step_lock.log.status
	$(call expect_failure,step-lock,$(BAD_DIR)/step_lock.log,^step run +round [0-9]+ ran eco/leakage\.tcl [2-9] times$$)
	@scripts/step_fail_race.sh --fault keep-partial --work $(BAD_DIR)/step_fail_kept \
	  > $(BAD_DIR)/step_fail_kept.log 2>&1; echo $$? > $(BAD_DIR)/step_fail_kept.log.status
	$(call expect_failure,step-fail-kept,$(BAD_DIR)/step_fail_kept.log,^step fail +(stage|step) [^ ]+: make B took the partial output of make A as made$$)
	@scripts/step_fail_race.sh --fault judged-at-start --work $(BAD_DIR)/step_fail_start \
	  > $(BAD_DIR)/step_fail_start.log 2>&1; echo $$? > $(BAD_DIR)/step_fail_start.log.status
	$(call expect_failure,step-fail-start,$(BAD_DIR)/step_fail_start.log,^step fail +stage [^ ]+. partial output before make B starts: no output left$$)

# The reciprocal's digit 13 taken when its trial subtraction is negative:
# the proof against release 1.0 must find a counterexample
check-fault-reciprocal-equiv:
	@mkdir -p $(BAD_DIR)/reciprocal/rtl
	@cp tests/formal/*.sv $(BAD_DIR)/reciprocal/
	@cp sim/ICGx1_ASAP7_75t_R.sv rtl/lu_clock_gate.sv rtl/lu_reciprocal.sv $(BAD_DIR)/reciprocal/rtl/
	@sed 's/assign fits\[k\]  = !trial\[k\]\[28\];/assign fits[k]  = (k == 13) ? trial[k][28] : !trial[k][28];/' \
	  rtl/lu_reciprocal_digit.sv > $(BAD_DIR)/reciprocal/rtl/lu_reciprocal_digit.sv
	@! cmp -s rtl/lu_reciprocal_digit.sv $(BAD_DIR)/reciprocal/rtl/lu_reciprocal_digit.sv
	@sed 's|^\.\./\.\./.*/|rtl/|' tests/formal/reciprocal_equiv.sby > $(BAD_DIR)/reciprocal/reciprocal_equiv.sby
	@cd $(BAD_DIR)/reciprocal && sby -f reciprocal_equiv.sby bmc > ../reciprocal_equiv.log 2>&1; \
	  echo $$? > ../reciprocal_equiv.log.status
	$(call expect_failure,reciprocal-equiv,$(BAD_DIR)/reciprocal_equiv.log,DONE .FAIL)

# Resets of one cycle allowed: the port reset proof must find a counterexample
check-fault-mutant-proofs:
	@rm -rf $(BAD_DIR)/port_reset && mkdir -p $(BAD_DIR)/port_reset/rtl
	@cp tests/formal/boxes.sv $(BAD_DIR)/port_reset/
	@cp sim/ICGx1_ASAP7_75t_R.sv rtl/*.sv $(BAD_DIR)/port_reset/rtl/
	@sed 's/assume (low_run == 3.d4);/assume (low_run >= 3'"'"'d1);/' tests/formal/port_reset_proof.sv \
	  > $(BAD_DIR)/port_reset/port_reset_proof.sv
	@! cmp -s tests/formal/port_reset_proof.sv $(BAD_DIR)/port_reset/port_reset_proof.sv
	@sed 's|^\.\./\.\./.*/|rtl/|' tests/formal/port_reset.sby > $(BAD_DIR)/port_reset/port_reset.sby
	@cd $(BAD_DIR)/port_reset && sby -f port_reset.sby prove > ../port_reset.log 2>&1; \
	  echo $$? > ../port_reset.log.status
	$(call expect_failure,mutant-proofs,$(BAD_DIR)/port_reset.log,DONE .FAIL)
	@rm -rf $(BAD_DIR)/scale_prefetch && mkdir -p $(BAD_DIR)/scale_prefetch/rtl
	@cp tests/formal/boxes.sv tests/formal/scale_prefetch_proof.sv $(BAD_DIR)/scale_prefetch/
	@cp sim/ICGx1_ASAP7_75t_R.sv rtl/*.sv $(BAD_DIR)/scale_prefetch/rtl/
	@sed -i '/{4.d0, new_width} <= new_height;/d; s/new_width <= 5.d16 &&$$/new_width <= 5'"'"'d16;/' $(BAD_DIR)/scale_prefetch/rtl/lu_ingress.sv
	@! cmp -s rtl/lu_ingress.sv $(BAD_DIR)/scale_prefetch/rtl/lu_ingress.sv
	@sed 's|^\.\./\.\./.*/|rtl/|' tests/formal/scale_prefetch.sby > $(BAD_DIR)/scale_prefetch/scale_prefetch.sby
	@cd $(BAD_DIR)/scale_prefetch && sby -f scale_prefetch.sby prove > ../scale_prefetch.log 2>&1; \
	  echo $$? > ../scale_prefetch.log.status
	$(call expect_failure,mutant-proofs-width,$(BAD_DIR)/scale_prefetch.log,DONE .FAIL)

# Lane 0's FMA stage-5 clock gate enabled by valid[3] instead of valid[4],
# run on the short case
check-fault-lockstep:
	@mkdir -p $(BAD_DIR)
	@python3 scripts/rtl_lockstep.py --write-bad $(BAD_DIR)/lockstep.v $(FAULT_NETLIST)
	@python3 scripts/rtl_lockstep.py $(BAD_DIR)/lockstep.v --cases short --seeds 1 --jobs 4 --work $(BAD_DIR)/rtl_lockstep \
	  > $(BAD_DIR)/lockstep.log 2>&1; echo $$? > $(BAD_DIR)/lockstep.log.status
	$(call expect_failure,lockstep,$(BAD_DIR)/lockstep.log,^outputs short\.in seed 1 +[1-9][0-9]* of [0-9]+ cycles differ; first at cycle .*FAIL$$)
	@python3 scripts/rtl_lockstep.py $(BAD_DIR)/missing.v --cases short --work $(BAD_DIR)/rtl_lockstep \
	  > $(BAD_DIR)/lockstep_missing.log 2>&1; echo $$? > $(BAD_DIR)/lockstep_missing.log.status
	$(call expect_failure,lockstep-missing-netlist,$(BAD_DIR)/lockstep_missing.log,^inputs +not found: .*missing\.v.*FAIL$$)

# RTL copies patched from tests/faults: the reciprocal held 12 cycles before
# its broadcast, every update pass waiting for the lanes to drain, and the
# FMA started a cycle behind the lane's tag. Then builds in which the
# sequencer checker, and then the RAM access checker, is not bound.
BOUND_FAULTS := sequencer_turnaround sequencer_gap lane_tag lane_latch
UNBOUND_DIR  := $(BAD_DIR)/unbound

check-fault-bound-checks:
	@mkdir -p $(BAD_DIR)
	@for fault in $(BOUND_FAULTS); do \
	  rm -rf $(BAD_DIR)/$$fault && mkdir -p $(BAD_DIR)/$$fault && cp -r rtl $(BAD_DIR)/$$fault/ && \
	    patch -s -d $(BAD_DIR)/$$fault -p1 < tests/faults/$$fault.patch || exit 1; \
	  tb/run_bound_checks.sh --rtl $(BAD_DIR)/$$fault/rtl --work $(BAD_DIR)/$$fault --jobs 4 \
	    > $(BAD_DIR)/$$fault.log 2>&1; echo $$? > $(BAD_DIR)/$$fault.log.status; \
	done
	$(call expect_failure,sequencer-turnaround,$(BAD_DIR)/sequencer_turnaround.log,^run test=workload: FAIL.*column [0-9]+ turnaround of [0-9]+ cycles exceeds 24)
	$(call expect_failure,sequencer-gap,$(BAD_DIR)/sequencer_gap.log,^run test=workload: FAIL.*idle issue cycle between update passes of column [0-9]+)
	$(call expect_failure,lane-tag,$(BAD_DIR)/lane_tag.log,^run test=workload: FAIL.*lane [0-9] FMA result out of step with its tag)
	$(call expect_failure,lane-latch,$(BAD_DIR)/lane_latch.log,^run test=workload: FAIL.*lane [0-9] pass command with)
	@rm -rf $(UNBOUND_DIR) && mkdir -p $(UNBOUND_DIR)/tb $(UNBOUND_DIR)/tests
	@cp -r design.json rtl sim $(UNBOUND_DIR)/ && cp tb/*.sv tb/run_bound_checks.sh $(UNBOUND_DIR)/tb/ && \
	  ln -s $(CURDIR)/tests/cases $(UNBOUND_DIR)/tests/cases
	@sed -i '/^bind /,$$d' $(UNBOUND_DIR)/tb/lu_sequencer_check.sv
	@$(UNBOUND_DIR)/tb/run_bound_checks.sh --jobs 4 > $(BAD_DIR)/unbound.log 2>&1; echo $$? > $(BAD_DIR)/unbound.log.status
	$(call expect_failure,checker-unbound,$(BAD_DIR)/unbound.log,^run test=workload: FAIL.*not bound: sequencer .log )
	@sed -i '/^bind aoraki_lu lu_ram_access_check/,$$d' $(UNBOUND_DIR)/tb/lu_ram_access_check.sv
	@$(UNBOUND_DIR)/tb/run_bound_checks.sh --jobs 4 --work build/ram_unbound --checker tb/lu_ram_access_check.sv \
	  > $(BAD_DIR)/ram_unbound.log 2>&1; echo $$? > $(BAD_DIR)/ram_unbound.log.status
	$(call expect_failure,ram-checker-unbound,$(BAD_DIR)/ram_unbound.log,^run test=workload: FAIL.*not bound: ram_access .log )
