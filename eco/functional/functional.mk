# ============================================================================
# functional.mk: functional ECO of release 2.1's layout
# ============================================================================
#
#   make feco          the corrected RTL carried into release 2.1's closure
#                      database, routed, timed and filled, into build/feco
#                      (FECO_ROUTE=all: into build/feco_all)
#
# The steps are hashed like the flow's stages, each from the one before:
#
#   synth/        synthesis of rtl/ with the flow's settings
#   1_synth.v     eco/functional/cones.py: the sequencer of the new synthesis
#   patch.tsv     spliced into release 2.1's netlist, and the sequencer's
#                 changed register and clock gate inputs with their cones
#   1_patch.odb   eco/functional/patch.tcl: the cones copied into
#                 build/flow/final.odb, dead gates swept, the new cells
#                 placed with every other cell held; then, with
#                 FECO_ROUTE=held (the default), the changed nets' wires
#                 removed (1_patch_placed.odb and .def,
#                 eco/functional/patch_held.tcl), those nets and the ones
#                 that eco/functional/route.tcl and check.tcl name routed
#                 in a scratch session with every other wire held as
#                 routing obstructions (1_patch_scratch.odb),
#                 eco/functional/splice.py copying their wires into
#                 1_patch_placed.odb, and check.tcl judging the result
#                 against release 2.1's closure (six attempts at most);
#                 with FECO_ROUTE=all, every net routed again in the same
#                 session
#   2_timing.odb  eco/functional/timing.tcl: setup, hold, slew and load
#                 mended as flow/eco.tcl does
#   6_1_fill.odb  eco/functional/fill.tcl: release 2.1's filler cells back
#   final.*       flow/final.tcl and the GDS, as for the flow
#   changes.txt   eco/functional/compare.py: cells added, removed and moved,
#                 and nets rerouted, against build/flow/final.odb

ifndef flow_hash
$(error eco/functional/functional.mk needs the stage hash of flow/flow.mk: run it through the top Makefile)
endif

# FECO_ROUTE=held (the default, release 2.2) routes only the changed nets
# and the nets that eco/functional/route.tcl and check.tcl name, with every
# other wire held, into build/feco; FECO_ROUTE=all routes every net again in
# the patch step (run g1), into build/feco_all
FECO_ROUTE    ?= held
ifeq ($(filter all held,$(FECO_ROUTE)),)
$(error FECO_ROUTE is '$(FECO_ROUTE)', not all or held)
endif
FECO_DIR      := build/feco$(if $(filter all,$(FECO_ROUTE)),_all)
FECO_RTL      := $(sort $(wildcard rtl/*.sv))
FECO_MODULE   := lu_sequencer
FECO_COMMON   := eco/functional/functional.mk $(FLOW_COMMON)
FECO_OPENROAD  = env FLOW_DIR=$(FECO_DIR) FECO_DIR=$(FECO_DIR) FECO_START_DIR=$(FLOW_DIR) FECO_PATCH=$(FECO_DIR)/patch.tsv \
                 NUM_CORES=$(ROUTE_THREADS) CORE_PERIOD_PS=$(FLOW_PERIOD_PS) \
                 openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

.PHONY: feco feco-frozen do-feco-synth do-feco-cones do-feco-patch do-feco-patch-all do-feco-patch-held do-feco-timing do-feco-fill \
        do-feco-final do-feco-changes

feco: $(FECO_DIR)/final.gds $(FECO_DIR)/reports/changes.txt

# Runs an OpenROAD step with its log. Arguments: log name, script, environment
define feco_run
	@mkdir -p $(FECO_DIR)/logs $(FECO_DIR)/reports
	@echo "== feco $(1): $(2)"
	@set -o pipefail; ( time env $(3) $(FECO_OPENROAD) $(2) ) 2>&1 | tee $(FECO_DIR)/logs/$(1).log > /dev/null \
	  || { grep -v '^\[WARNING STA-1\(212\|111\|140\)\]' $(FECO_DIR)/logs/$(1).log | tail -n 30; exit 1; }
	@grep -E "^(real|feco|route|fill|\[stage\]|worst)" $(FECO_DIR)/logs/$(1).log || true
endef

# ----------------------------------------------------------------------------
# Synthesis of the corrected RTL
# ----------------------------------------------------------------------------
$(FECO_DIR)/synth/1_synth.sha256: $(FECO_RTL) flow/config.mk flow/flow.mk flow/synth_canonicalize.tcl flow/synth_report.tcl flow/aoraki_lu.sdc flow-force
	@mkdir -p $(@D)
	$(flow_hash)

$(FECO_DIR)/synth/1_synth.v: $(FECO_DIR)/synth/1_synth.sha256 flow-force
	$(call flow_locked,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-feco-synth)

do-feco-synth:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-synth FLOW_DIR=$(FECO_DIR)/synth FLOW_RTL="$(FECO_RTL)"

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
$(FECO_DIR)/patch.sha256: $(FLOW_DIR)/1_synth.v $(FECO_DIR)/synth/1_synth.v $(FLOW_DIR)/final.odb eco/functional/cones.py flow-force
	@mkdir -p $(@D)
	$(flow_hash)

$(FECO_DIR)/patch.tsv: $(FECO_DIR)/patch.sha256 flow-force
	$(call flow_locked,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-feco-cones)

do-feco-cones:
	@mkdir -p $(FECO_DIR)/logs $(FECO_DIR)/cones
	@echo "== feco patch: eco/functional/cones.py, module $(FECO_MODULE)"
	@set -o pipefail; $(PYTHON) eco/functional/cones.py $(FLOW_DIR)/1_synth.v $(FECO_DIR)/synth/1_synth.v \
	  --rtl-module $(FECO_MODULE) --def $(FLOW_DIR)/final.def --lef-dir $(PLATFORM_DIR)/lef \
	  --liberty-dir $(PLATFORM_DIR)/lib/NLDM --work $(FECO_DIR)/cones --synth $(FECO_DIR)/1_synth.new.v \
	  --patch $(FECO_DIR)/patch.new.tsv 2>&1 | tee $(FECO_DIR)/logs/cones.log | grep -v "^cones: changed"
	@mv -f $(FECO_DIR)/1_synth.new.v $(FECO_DIR)/1_synth.v
	@mv -f $(FECO_DIR)/patch.new.tsv $(FECO_DIR)/patch.tsv

# ----------------------------------------------------------------------------
# Patch, timing, fill and the final database
# ----------------------------------------------------------------------------
$(FECO_DIR)/1_patch.sha256: $(FLOW_DIR)/final.odb $(FECO_DIR)/patch.tsv eco/functional/patch.tcl eco/functional/access.tcl \
                            flow/eco_route.tcl flow/corners.tcl $(FECO_COMMON) \
                            $(if $(filter held,$(FECO_ROUTE)),eco/functional/patch_held.tcl eco/functional/route.tcl \
                              eco/functional/splice.py eco/functional/check.tcl eco/functional/names.tcl) \
                            flow-force
	@mkdir -p $(@D)
	$(flow_hash)

$(FECO_DIR)/1_patch.odb: $(FECO_DIR)/1_patch.sha256 flow-force
	$(call flow_locked,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-feco-patch)

do-feco-patch: do-feco-patch-$(FECO_ROUTE)

do-feco-patch-all:
	$(call feco_run,1_patch,eco/functional/patch.tcl,FECO_ROUTE=all)

do-feco-patch-held:
	@rm -f $(FECO_DIR)/1_patch_placed.odb $(FECO_DIR)/1_patch_scratch.odb
	$(call feco_run,1_patch,eco/functional/patch.tcl,FECO_ROUTE=held)
	@rm -f $(FECO_DIR)/reports/1_patch.markers.txt
	@set -o pipefail; env FECO_CHECK=start $(FECO_OPENROAD) eco/functional/check.tcl 2>&1 \
	  | tee $(FECO_DIR)/logs/1_patch_check_start.log | grep -E "^check"
	@for attempt in 1 2 3 4 5 6; do \
	  echo "== feco 1_patch_route: eco/functional/route.tcl, attempt $$attempt"; \
	  ( time $(FECO_OPENROAD) eco/functional/route.tcl ) > $(FECO_DIR)/logs/1_patch_route_$$attempt.log 2>&1; status=$$?; \
	  grep -E "^(real|route)" $(FECO_DIR)/logs/1_patch_route_$$attempt.log; \
	  [ $$status -eq 0 ] || { grep -v '^\[WARNING' $(FECO_DIR)/logs/1_patch_route_$$attempt.log | tail -n 30; exit 1; }; \
	  echo "== feco 1_patch_splice: eco/functional/splice.py, attempt $$attempt"; \
	  ( time openroad -python -exit -no_splash eco/functional/splice.py $(FECO_DIR)/1_patch_placed.odb \
	    $(FECO_DIR)/1_patch_scratch.odb $(FECO_DIR)/reports/1_patch.nets.txt $(FECO_DIR)/reports/1_patch.released.txt \
	    $(FECO_DIR)/1_patch.odb ) > $(FECO_DIR)/logs/1_patch_splice_$$attempt.log 2>&1 \
	    || { tail -n 20 $(FECO_DIR)/logs/1_patch_splice_$$attempt.log; exit 1; }; \
	  grep -E "^(real|splice)" $(FECO_DIR)/logs/1_patch_splice_$$attempt.log; \
	  echo "== feco 1_patch_check: eco/functional/check.tcl, attempt $$attempt"; \
	  $(FECO_OPENROAD) eco/functional/check.tcl > $(FECO_DIR)/logs/1_patch_check_$$attempt.log 2>&1; status=$$?; \
	  grep -E "^check" $(FECO_DIR)/logs/1_patch_check_$$attempt.log; \
	  [ $$status -eq 0 ] && exit 0; \
	  [ $$status -eq 3 ] || { tail -n 20 $(FECO_DIR)/logs/1_patch_check_$$attempt.log; exit 1; }; \
	done; rm -f $(FECO_DIR)/1_patch.odb; echo "feco: markers on held nets left after six attempts"; exit 1

$(FECO_DIR)/2_timing.sha256: $(FECO_DIR)/1_patch.odb eco/functional/timing.tcl eco/functional/access.tcl flow/eco.tcl \
                             flow/eco_route.tcl flow/corners.tcl constraints/shift.sdc $(FECO_COMMON) flow-force
	@mkdir -p $(@D)
	$(flow_hash)

$(FECO_DIR)/2_timing.odb: $(FECO_DIR)/2_timing.sha256 flow-force
	$(call flow_locked,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-feco-timing)

do-feco-timing:
	$(call feco_run,2_timing,eco/functional/timing.tcl,)

$(FECO_DIR)/6_1_fill.sha256: $(FECO_DIR)/2_timing.odb eco/functional/fill.tcl $(FECO_COMMON) flow-force
	@mkdir -p $(@D)
	$(flow_hash)

$(FECO_DIR)/6_1_fill.odb: $(FECO_DIR)/6_1_fill.sha256 flow-force
	$(call flow_locked,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-feco-fill)

do-feco-fill:
	$(call feco_run,6_1_fill,eco/functional/fill.tcl,)

$(FECO_DIR)/final.sha256: $(FECO_DIR)/6_1_fill.odb flow/final.tcl flow/corners.tcl $(FECO_COMMON) flow-force
	@mkdir -p $(@D)
	$(flow_hash)

$(FECO_DIR)/final.odb: $(FECO_DIR)/final.sha256 flow-force
	$(call flow_locked,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-feco-final)

do-feco-final:
	$(call feco_run,final,flow/final.tcl,)

$(FECO_DIR)/final.gds: $(FECO_DIR)/final.odb flow/route.mk flow/gds_image.py flow-force
	$(call step_locked,do-gds FLOW_DIR=$(FECO_DIR))
	$(step_listed)

# ----------------------------------------------------------------------------
# Changes against release 2.1
# ----------------------------------------------------------------------------
$(FECO_DIR)/reports/changes.txt: $(FLOW_DIR)/final.odb $(FECO_DIR)/final.odb eco/functional/compare.py flow-force
	$(call step_locked,do-feco-changes)
	$(step_listed)

do-feco-changes:
	@mkdir -p $(FECO_DIR)/reports
	openroad -python -exit -no_splash eco/functional/compare.py $(FLOW_DIR)/final.odb $(FECO_DIR)/final.odb \
	  $(FECO_DIR)/reports/changes.new.txt | grep -E "^compare"
	@mv -f $(FECO_DIR)/reports/changes.new.txt $(FECO_DIR)/reports/changes.txt

# sign-off's [frozen] table, from the changes (committed; see the file)
feco-frozen: $(FECO_DIR)/reports/changes.txt
	$(PYTHON) eco/functional/frozen.py $< $(FECO_DIR)/logs/cones.log $(FLOW_DIR)/final.odb signoff/feco_frozen.toml \
	  $(FECO_DIR)/reports/1_patch.nets.txt $(FECO_DIR)/reports/1_patch.released.txt

# Worst setup (SS) and hold (FF) paths through the patch's cells, in both
# modes, on one database: PATHS_DB, PATHS_SPEF, PATHS_PERIOD_PS, PATHS_OUT
PATHS_DB        ?= $(FECO_DIR)/final.odb
PATHS_SPEF      ?= $(FECO_DIR)/final.spef
PATHS_PERIOD_PS ?= 1111
PATHS_OUT       ?= $(FECO_DIR)/reports/patch_paths
.PHONY: feco-paths
feco-paths:
	@mkdir -p $(PATHS_OUT)
	@for mode in func shift; do for corner in SS FF; do \
	  env ECO_DIR=$(PATHS_OUT) ECO_START=$(PATHS_DB) ECO_SPEF=$(PATHS_SPEF) ECO_THREADS=4 ECO_SETUP_MARGIN=1 ECO_HOLD_MARGIN=6 \
	    PLATFORM_DIR=$(PLATFORM_DIR) CORE_PERIOD_PS=$(PATHS_PERIOD_PS) PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	    PATHS_REPORT=$(PATHS_OUT)/$$mode.$$corner.rpt openroad -no_init -no_splash -threads 4 -exit eco/functional/patch_paths.tcl \
	    > $(PATHS_OUT)/$$mode.$$corner.log 2>&1 || { tail -n 20 $(PATHS_OUT)/$$mode.$$corner.log; exit 1; }; \
	  grep "^patch_paths: worst" $(PATHS_OUT)/$$mode.$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done; done
