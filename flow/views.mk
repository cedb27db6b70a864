# ============================================================================
# views.mk: hand-off views of the signed-off engine, and their checks
# ============================================================================
#
#   make views          GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
#                       each mode's SDC, from the leakage ECO's database
#                       (the signed-off layout), into build/views
#   make views-commit   copies the LEF and the three Liberty files into views/,
#                       where signoff/aoraki_lu_eco.toml compares them with the
#                       built ones ([[rebuilt]])
#   make check-liberty  the Liberty models against flat timing of the block
#                       (scripts/check_liberty.tcl), with the figures written
#                       to doc/generated/timing_views.rst
#   make pin-table      doc/generated/pins.rst from the database
#   make views-900, views-commit-900, check-liberty-900
#                       the same for the 900 MHz bin, from build/eco_900 into
#                       build/views_900 and views/900/
#
# flow/views.tcl reads $FLOW_DIR/final.odb and final.spef. The ECO changes
# only Vt flavours of one footprint, no wire, so its SPEF is the closure's
# (eco/eco.mk links it). Each Liberty view is written in a session of its own.

ifndef step_locked
$(error flow/views.mk needs the step lock of flow/flow.mk: run it through the top Makefile)
endif

VIEWS_DIR    ?= build/views
VIEW_SOURCE  ?= build/eco
VIEW_PERIOD_PS ?= 1250
VIEW_THREADS := 4
VIEW_RUN     ?= the run of commit $(shell git rev-parse --short HEAD 2>/dev/null)
VIEW_OPENROAD = env CORE_PERIOD_PS=$(VIEW_PERIOD_PS) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
export VIEWS_DIR

LIBERTY_WORK ?= build/checks/liberty
LIBERTY_RST  ?= doc/generated/timing_views.rst
VIEWS_900    := VIEWS_DIR=build/views_900 VIEW_SOURCE=build/eco_900 VIEW_PERIOD_PS=1111 \
                ECO_DIR=build/eco_900 ECO_PERIOD_PS=1111

.PHONY: views views-commit check-liberty pin-table views-900 views-commit-900 check-liberty-900 do-views

views: $(VIEWS_DIR)/views.done
	@echo "views: $(VIEWS_DIR), from $(VIEW_SOURCE)/final.odb"

$(VIEWS_DIR)/views.done: flow-force
$(VIEWS_DIR)/views.done: $(VIEW_SOURCE)/final.gds $(VIEW_SOURCE)/final.spef flow/views.tcl flow/views.sdc \
                         flow/views.mk constraints/func.sdc constraints/shift.sdc
	$(call step_locked,do-views)
	$(step_listed)

do-views:
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(VIEWS_DIR)/views.done
	@for corner in ALL SS TT FF; do \
	  echo "== views: $$corner"; \
	  FLOW_DIR=$(VIEW_SOURCE) NUM_CORES=$(VIEW_THREADS) VIEW_CORNER=$$corner $(VIEW_OPENROAD) flow/views.tcl \
	    > $(VIEWS_DIR)/logs/views_$$corner.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "== views: $$mode constraints"; \
	  FLOW_DIR=$(VIEW_SOURCE) NUM_CORES=$(VIEW_THREADS) VIEW_MODE=$$mode $(VIEW_OPENROAD) flow/views.tcl \
	    > $(VIEWS_DIR)/logs/views_$$mode.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/views_$$mode.log; exit 1; }; \
	done
	cp $(VIEW_SOURCE)/final.gds $(VIEWS_DIR)/aoraki_lu.gds
	cp $(VIEW_SOURCE)/final.spef $(VIEWS_DIR)/aoraki_lu.spef
	@ls -l $(VIEWS_DIR)
	@touch $(VIEWS_DIR)/views.done

views-commit: views
	@mkdir -p views
	cp $(VIEWS_DIR)/aoraki_lu.lef $(foreach corner,SS TT FF,$(VIEWS_DIR)/aoraki_lu_$(corner).lib) views/

views-900:
	$(MAKE) --no-print-directory views $(VIEWS_900)

views-commit-900: views-900
	@mkdir -p views/900
	cp build/views_900/aoraki_lu.lef $(foreach corner,SS TT FF,build/views_900/aoraki_lu_$(corner).lib) views/900/

check-liberty-900:
	$(MAKE) --no-print-directory check-liberty $(VIEWS_900) LIBERTY_WORK=build/checks/liberty_900 \
	  LIBERTY_RST=doc/generated/timing_views_900.rst

check-liberty: views scripts/check_liberty.tcl
	@mkdir -p $(LIBERTY_WORK)
	@set -o pipefail; CHECK_NETLIST=$(VIEWS_DIR)/aoraki_lu.v CHECK_SPEF=$(VIEWS_DIR)/aoraki_lu.spef \
	  CHECK_VIEWS=$(VIEWS_DIR) CHECK_WORK=$(LIBERTY_WORK) CHECK_RST=$(LIBERTY_RST) \
	  CHECK_RUN="$(VIEW_RUN)" CORE_PERIOD_PS=$(VIEW_PERIOD_PS) sta -no_init -no_splash -exit scripts/check_liberty.tcl \
	  | tee $(LIBERTY_WORK)/check.txt

pin-table: $(VIEW_SOURCE)/final.odb scripts/pin_table.py
	openroad -python -exit -no_splash scripts/pin_table.py $(VIEW_SOURCE)/final.odb doc/generated/pins.rst
