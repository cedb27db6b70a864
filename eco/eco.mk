# ============================================================================
# eco.mk: leakage ECO on the closed, routed database
# ============================================================================
#
#   make eco                the ECO's database, DEF, netlist, GDS and reports
#   make eco-vt-faults      the Vt-mix check on its two bad inputs (must fail)
#   make eco-margins        the margins, from the slack of every endpoint in
#                           the ECO's sessions against a sign-off run on the
#                           start database (SIGNOFF_TIMING, its timing folder)
#
# The ECO starts from the flow's final database and parasitics (flow/final.tcl)
# and writes into ECO_DIR; a trial run sets ECO_DIR to a folder of its own.
# It times the layout at the period of one speed bin, ECO_PERIOD_PS: the 800
# MHz bin in build/eco (1250 ps, the default) and the 900 MHz bin in
# build/eco_900 (1111 ps, 'make eco-900'). Each bin keeps its own folder,
# because nothing below is redone when only the period changes.
#
#   swaps.func.tsv   eco/leakage.tcl: swaps by slack in functional mode (SS, FF)
#   swaps.tsv        eco/check.tcl: the list judged in scan shift and in
#                    functional mode, each at SS, TT and FF in a session of its
#                    own; swaps that break a check are put back
#   final.odb        eco/write.tcl: the start database with the judged swaps,
#   final.def        its DEF and netlist
#   final.v
#   final.gds        KLayout stream of final.def
#   reports/         Vt mix and leakage at SS and TT, before and after
#
# Margins, in ps: every endpoint keeps ECO_SETUP_MARGIN of setup slack and
# ECO_HOLD_MARGIN of hold slack, or, where it had less at the start, loses
# none. They are derived with eco/correlate.tcl and eco/correlate.py, which
# compare the slack of every endpoint in the ECO's sessions with sign-off's
# timing of the same database. On build/flow/final.odb (18,013 endpoints in
# each mode), sessions of one corner, as eco/check.tcl runs them, equalled
# sign-off within 0.005 ps in both modes at SS, TT and FF. The session of
# eco/leakage.tcl holds SS and FF together; there the timer was optimistic
# by up to 0.20 ps in setup at SS and up to 5.81 ps in hold at FF (the
# difference appears only with both corners in one session). Rounded up:
# 1 ps and 6 ps. 'make eco-margins' measures them again. The hold margin
# is also the block's hold allowance for flat timing, which the closure
# holds at every endpoint (flow/eco.tcl), so the ECO keeps it.

ifndef step_locked
$(error eco/eco.mk needs the step lock of flow/flow.mk: run it through the top Makefile)
endif

SHELL            := /bin/bash
FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE       ?= python3
ECO_DIR          ?= build/eco
ECO_START        ?= build/flow/final.odb
ECO_SPEF         ?= build/flow/final.spef
ECO_THREADS      ?= 4
ECO_SETUP_MARGIN ?= 1
ECO_HOLD_MARGIN  ?= 6
ECO_PERIOD_PS    ?= 1250
SIGNOFF_TIMING   ?= build/signoff/aoraki_lu/timing

export PLATFORM_DIR ECO_DIR ECO_START ECO_SPEF ECO_THREADS ECO_SETUP_MARGIN ECO_HOLD_MARGIN

ECO_OPENROAD := env CORE_PERIOD_PS=$(ECO_PERIOD_PS) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_SESSION  := eco/session.tcl eco/eco.mk $(ECO_START) $(ECO_SPEF)
ECO_VT_MIX   := openroad -python -exit -no_splash scripts/vt_mix.py

# Runs an OpenROAD script with its log; prints the log's tail if it fails.
# Arguments: log name, script, environment
define eco_run
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "== eco: $(2) $(3)"
	@set -o pipefail; ( time env $(3) $(ECO_OPENROAD) $(2) ) > $(ECO_DIR)/logs/$(1).log 2>&1 \
	  || { grep -v '^\[WARNING STA-1\(212\|111\|140\)\]' $(ECO_DIR)/logs/$(1).log | tail -n 30; exit 1; }
	@grep -E "^(real|eco)" $(ECO_DIR)/logs/$(1).log | grep -v "eco: .* written without" || true
endef

ECO_900_DIR := build/eco_900

.PHONY: eco eco-900 eco-vt-faults eco-margins
.PHONY: do-eco-leakage do-eco-check do-eco-write do-eco-spef do-eco-gds
.PHONY: do-eco-vt-mix-before do-eco-vt-mix-after do-eco-leakage-before do-eco-leakage-after

eco-900:
	$(MAKE) --no-print-directory eco ECO_DIR=$(ECO_900_DIR) ECO_PERIOD_PS=1111

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/vt_mix.before.txt $(ECO_DIR)/reports/vt_mix.after.txt \
     $(ECO_DIR)/reports/leakage.before.rpt $(ECO_DIR)/reports/leakage.after.rpt
	@cat $(ECO_DIR)/reports/leakage.before.rpt $(ECO_DIR)/reports/leakage.after.rpt

# ----------------------------------------------------------------------------
# Swaps, their checks and the database
# ----------------------------------------------------------------------------
# Each step holds the lock of its output (step_locked in flow/flow.mk). A
# second make on the same folder waits for a running step, then skips it.
$(ECO_DIR)/swaps.func.tsv: eco/leakage.tcl $(ECO_SESSION) constraints/func.sdc
	$(call step_locked,do-eco-leakage)
	$(step_listed)

do-eco-leakage:
	$(call eco_run,leakage,eco/leakage.tcl,)

# Each mode at each corner in a session of its own. A session that puts
# swaps back hands a shorter list to the next; if any did, every session is
# run again on the list that came out, until a round keeps every swap.
ECO_CHECKS := shift:ss shift:tt shift:ff func:ss func:tt func:ff
ECO_ROUNDS := 3

$(ECO_DIR)/swaps.tsv: $(ECO_DIR)/swaps.func.tsv eco/check.tcl $(ECO_SESSION) constraints/func.sdc constraints/shift.sdc
	$(call step_locked,do-eco-check)
	$(step_listed)

do-eco-check:
	@mkdir -p $(ECO_DIR)/logs
	@cp $(ECO_DIR)/swaps.func.tsv $(ECO_DIR)/swaps.tsv.round
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  changed=0; \
	  for check in $(ECO_CHECKS); do \
	    mode=$${check%:*}; corner=$${check#*:}; log=$(ECO_DIR)/logs/check_$${mode}_$${corner}.log; \
	    echo "== eco: eco/check.tcl, $$mode at $$corner, round $$round"; \
	    ( time env ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SWAPS=$(ECO_DIR)/swaps.tsv.round \
	      ECO_KEPT=$(ECO_DIR)/swaps.tsv.kept $(ECO_OPENROAD) eco/check.tcl ) > $$log 2>&1; status=$$?; \
	    grep -E "^(real|eco check)" $$log; \
	    case $$status in \
	      0) ;; \
	      3) changed=1 ;; \
	      *) grep -v '^\[WARNING STA-1\(212\|111\|140\)\]' $$log | tail -n 30; exit 1 ;; \
	    esac; \
	    mv -f $(ECO_DIR)/swaps.tsv.kept $(ECO_DIR)/swaps.tsv.round; \
	  done; \
	  if [ $$changed -eq 0 ]; then mv -f $(ECO_DIR)/swaps.tsv.round $(ECO_DIR)/swaps.tsv; exit 0; fi; \
	done; \
	echo "eco: swaps still put back after $(ECO_ROUNDS) rounds"; exit 1

$(ECO_DIR)/final.odb: $(ECO_DIR)/swaps.tsv eco/write.tcl eco/session.tcl $(ECO_START)
	$(call step_locked,do-eco-write)
	$(step_listed)

do-eco-write:
	$(call eco_run,write,eco/write.tcl,ECO_SWAPS=$(ECO_DIR)/swaps.tsv)

# The ECO moves no wire, so the parasitics of its database are the start's
$(ECO_DIR)/final.spef: $(ECO_SPEF)
	$(call step_locked,do-eco-spef)
	$(step_listed)

do-eco-spef:
	@mkdir -p $(ECO_DIR)
	cp $(ECO_SPEF) $(ECO_DIR)/final.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# As flow/route.mk streams the flow's final.def: the kit's LEFs and cell GDS,
# the RAMs as empty cells, and a technology file whose LEF paths count from
# the DEF's folder, ECO_DIR.
ECO_KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
ECO_KLAYOUT_GDS  := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb eco/eco.mk
	$(call step_locked,do-eco-gds)
	$(step_listed)

do-eco-gds:
	@echo "== eco: final.gds, KLayout stream of final.def"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(ECO_KLAYOUT_LEFS) --reference-dir $(ECO_DIR)
	@set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=aoraki_lu -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(ECO_KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$(ECO_DIR)/final.new.gds -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/logs/final_gds.log | grep -E "ERROR|Error" || true
	@test -s $(ECO_DIR)/final.new.gds || { echo "eco: final.gds: no stream written"; exit 1; }
	@mv -f $(ECO_DIR)/final.new.gds $(ECO_DIR)/final.gds

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Vt mix: SLVT at most 35% before and after, RVT at least 30% after.
$(ECO_DIR)/reports/vt_mix.before.txt: $(ECO_START) scripts/vt_mix.py
	$(call step_locked,do-eco-vt-mix-before)
	$(step_listed)

do-eco-vt-mix-before:
	@mkdir -p $(ECO_DIR)/reports
	$(ECO_VT_MIX) $(ECO_START) --check --rvt-min 0 --out $(ECO_DIR)/reports/vt_mix.before.txt.new
	@mv -f $(ECO_DIR)/reports/vt_mix.before.txt.new $(ECO_DIR)/reports/vt_mix.before.txt

$(ECO_DIR)/reports/vt_mix.after.txt: $(ECO_DIR)/final.odb scripts/vt_mix.py
	$(call step_locked,do-eco-vt-mix-after)
	$(step_listed)

do-eco-vt-mix-after:
	@mkdir -p $(ECO_DIR)/reports
	$(ECO_VT_MIX) $(ECO_DIR)/final.odb --check --out $(ECO_DIR)/reports/vt_mix.after.txt.new
	@mv -f $(ECO_DIR)/reports/vt_mix.after.txt.new $(ECO_DIR)/reports/vt_mix.after.txt

$(ECO_DIR)/reports/leakage.before.rpt: $(ECO_START) eco/power.tcl eco/session.tcl
	$(call step_locked,do-eco-leakage-before)
	$(step_listed)

do-eco-leakage-before:
	$(call eco_run,leakage_before,eco/power.tcl,ECO_POWER_DB=$(ECO_START) ECO_POWER_REPORT=$(ECO_DIR)/reports/leakage.before.rpt)

$(ECO_DIR)/reports/leakage.after.rpt: $(ECO_DIR)/final.odb eco/power.tcl eco/session.tcl
	$(call step_locked,do-eco-leakage-after)
	$(step_listed)

do-eco-leakage-after:
	$(call eco_run,leakage_after,eco/power.tcl,ECO_POWER_DB=$(ECO_DIR)/final.odb ECO_POWER_REPORT=$(ECO_DIR)/reports/leakage.after.rpt)

# ----------------------------------------------------------------------------
# The Vt-mix check on bad inputs: each must fail (exit status 1)
# ----------------------------------------------------------------------------
eco-vt-faults: $(ECO_START) scripts/vt_mix.py
	@mkdir -p $(ECO_DIR)/faults
	@for kind in no_rvt half_slvt; do \
	  $(ECO_VT_MIX) $(ECO_START) --write-bad $$kind $(ECO_DIR)/faults/$$kind.odb || exit 1; \
	  $(ECO_VT_MIX) $(ECO_DIR)/faults/$$kind.odb --check > $(ECO_DIR)/faults/$$kind.txt; status=$$?; \
	  tail -n 3 $(ECO_DIR)/faults/$$kind.txt; \
	  if [ $$status -ne 1 ]; then echo "eco-vt-faults: $$kind not caught (exit $$status)"; exit 1; fi; \
	  echo "eco-vt-faults: $$kind caught"; \
	done

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# The sessions as eco/leakage.tcl runs them (SS and FF together, setup
# judged at SS and hold at FF) and as eco/check.tcl runs them (one corner
# each), against sign-off's timing of the start database.
eco-margins: eco/correlate.tcl eco/correlate.py $(ECO_SESSION)
	@mkdir -p $(ECO_DIR)/margins
	@for mode in func shift; do \
	  for corners in "ss ff" ss tt ff; do \
	    name=$${corners/ /_}; echo "== eco: eco/correlate.tcl, $$mode at $$corners"; \
	    env ECO_MODE=$$mode ECO_CORNERS="$$corners" ECO_SLACKS=$(ECO_DIR)/margins/$$mode.$$name.tsv \
	      $(ECO_OPENROAD) eco/correlate.tcl > $(ECO_DIR)/margins/$$mode.$$name.log 2>&1 \
	      || { tail -n 20 $(ECO_DIR)/margins/$$mode.$$name.log; exit 1; }; \
	  done; \
	  cat $(ECO_DIR)/margins/$$mode.{ss,tt,ff}.tsv > $(ECO_DIR)/margins/$$mode.single.tsv; \
	done
	@echo "== eco: eco/leakage.tcl's session (SS and FF together)"
	$(PYTHON_EXE) eco/correlate.py $(SIGNOFF_TIMING) --start $(ECO_START) --func $(ECO_DIR)/margins/func.ss_ff.tsv \
	  --shift $(ECO_DIR)/margins/shift.ss_ff.tsv --setup-corners SS --hold-corners FF
	@echo "== eco: eco/check.tcl's sessions (one corner each)"
	$(PYTHON_EXE) eco/correlate.py $(SIGNOFF_TIMING) --start $(ECO_START) --func $(ECO_DIR)/margins/func.single.tsv \
	  --shift $(ECO_DIR)/margins/shift.single.tsv

# Each make judges every step's output under its lock (flow/flow.mk)
$(addprefix $(ECO_DIR)/,swaps.func.tsv swaps.tsv final.odb final.spef final.gds): flow-force
$(addprefix $(ECO_DIR)/reports/,vt_mix.before.txt vt_mix.after.txt leakage.before.rpt leakage.after.rpt): flow-force
