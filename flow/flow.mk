# ============================================================================
# flow.mk: physical flow of aoraki_lu, synthesis to detailed placement
# ============================================================================

SHELL        := /bin/bash
FLOW_DIR     ?= build/flow
FLOW_RTL     ?= $(wildcard rtl/*.sv)
LANES        ?= 4
FLOW_THREADS := 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The platform overwrites DONT_USE_CELLS, so the flow passes it on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The layout is closed at the period of the 900 MHz bin. Each bin's leakage
# ECO (eco/eco.mk) then times it at its own period. Tools that read the
# constraints get the period as CORE_PERIOD_PS.
FLOW_PERIOD_PS ?= 1111

# Settings that every stage sees, recorded in each stage's input hash
FLOW_KNOBS := LANES=$(LANES) PERIOD=$(FLOW_PERIOD_PS) DONT_USE=$(FLOW_DONT_USE) THREADS=$(FLOW_THREADS)

export FLOW_DIR PLATFORM_DIR
export FLOW_LANES := $(LANES)
export FLOW_DONT_USE
export NUM_CORES := $(FLOW_THREADS)

.PHONY: synth floorplan place ci-place flow-force
.PHONY: do-synth do-floorplan do-scan-swap-hook do-tapcell do-pdn do-regions
.PHONY: do-global-place do-scan-stitch-hook do-resize do-detail-place do-check do-place-check

# ----------------------------------------------------------------------------
# Stage template
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates:
# the hash file is rewritten only when the hashes differ, and the stage's
# output depends on the hash file alone. Each make writes its own temporary
# file and renames it, because two makes on one build folder otherwise append
# to the same file and garble it.
#
# A stage's lock file (flow_lock, descriptor 9) is held while its hash is
# written and while it runs, so a second make waits for the first. Once it
# holds the lock, the second make finds the output newer than the hash file
# and does not run the stage again. The tool inherits the descriptor, so the
# lock is released only when the last process of the stage has exited.
#
# Every output depends on flow-force as well, so each make judges it under
# the lock, never by the date it read at its start: a make that starts while
# another runs the stage, after the tool has written part of the output,
# waits for the lock and only then looks.
flow_lock_on = exec 9> $(1) && { flock -n 9 || { echo "== $(2): waiting for another make"; flock 9; waited=1; }; }
flow_lock    = $(call flow_lock_on,$(basename $@).lock,$(notdir $(basename $@)))
flow_flags   = $(firstword -$(MAKEFLAGS))
flow_echo    = $(if $(findstring s,$(flow_flags)),:,echo)
flow_make    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# True when the output is newer than each of its inputs. Always false under
# -B, which asks for every output to be made again.
flow_made = $(if $(findstring B,$(flow_flags)),false,$(foreach input,$(filter-out flow-force,$^),[ $@ -nt $(input) ] &&) [ -e $@ ])

# A run that fails removes the output before it lets the lock go, so that
# what a failed run wrote never appears to a waiting make as made: that
# make runs the stage again.
#
# Arguments: command that makes the output. A dry run (-n) runs the command
# alone, as a recursive make.
define flow_locked
	$(if $(findstring n,$(flow_flags)),$(1),@$(flow_lock) || exit 1; \
	  if $(flow_made); then [ -z "$${waited:-}" ] || echo "== $(notdir $(basename $@)): made by another make"; \
	  else $(flow_echo) '$(1)'; $(1) || { rm -f $@; echo "== $(notdir $(basename $@)): failed, output removed"; exit 1; }; fi)
endef

# Steps after the stages (GDS, checks, the leakage ECO and the views) have
# no hash file. Each holds a hidden lock beside its output (.final.gds.lock),
# and a make that waited for it skips the step when the output has become
# newer than every input. The recipe is a target without prerequisites,
# run by a recursive make, because the lock must span all its lines. As
# for a stage, a run that fails removes the output while it holds the lock.
# Arguments: target that makes the output, with its variables
define step_locked
	$(if $(findstring n,$(flow_flags)),+$(flow_make) $(1),@+mkdir -p $(@D) && $(call flow_lock_on,$(@D)/.$(@F).lock,$(@F)) || exit 1; \
	  if $(flow_made); then [ -z "$${waited:-}" ] || echo "== $(@F): made by another make"; \
	  else $(flow_make) $(1) || { rm -f $@; echo "== $(@F): failed, output removed"; exit 1; }; fi)
endef

# A step's recipe ends with this empty line. A dry run then takes the output
# as made and lists the steps after it. With only the recursive line, make
# reads the output's date again and finds it unchanged.
step_listed :=

define flow_hash
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@$(flow_lock) && new=$$(mktemp $@.XXXXXX) && { sha256sum $(filter-out flow-force,$^) && echo "$(FLOW_KNOBS)"; } > $$new \
	  && { cmp -s $$new $@ && rm -f $$new || mv -f $$new $@; }
endef

FLOW_COMMON   := flow/flow.mk flow/setup.tcl flow/slack_classes.tcl flow/aoraki_lu.sdc constraints/func.sdc
FLOW_OPENROAD  = env CORE_PERIOD_PS=$(FLOW_PERIOD_PS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Arguments: stage, script, input database, other inputs
define flow_stage
$(FLOW_DIR)/$(1).sha256: $(3) flow/$(2).tcl $(FLOW_COMMON) $(4) flow-force
	$$(flow_hash)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256 flow-force
	$$(call flow_locked,$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) do-$(subst _,-,$(2)))

do-$(subst _,-,$(2)):
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "== $(1): flow/$(2).tcl"
	@set -o pipefail; ( time $(FLOW_OPENROAD) flow/$(2).tcl ) 2>&1 | tee $(FLOW_DIR)/logs/$(1).log > /dev/null \
	  || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@grep -E "^(real|\[stage\])" $(FLOW_DIR)/logs/$(1).log || true
endef

flow-force:

# The GDS step of flow/route.mk
$(FLOW_DIR)/final.gds: flow-force

# ----------------------------------------------------------------------------
# Synthesis (ORFS, Yosys with slang)
# ----------------------------------------------------------------------------
ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/aoraki_lu/base
ORFS_MAKE  = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
             FLOW_RTL="$(abspath $(FLOW_RTL))" LANES=$(LANES) CORE_PERIOD_PS=$(FLOW_PERIOD_PS) \
             DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(FLOW_THREADS)

synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.sha256: $(FLOW_RTL) flow/config.mk flow/flow.mk flow/synth_canonicalize.tcl flow/synth_report.tcl flow/aoraki_lu.sdc flow-force
	$(flow_hash)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.sha256 flow-force
	$(call flow_locked,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-synth)

do-synth:
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "== 1_synth: ORFS synthesis, LANES=$(LANES)"
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	@set -o pipefail; ( time $(ORFS_MAKE) do-yosys-canonicalize do-yosys ) > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	@set -o pipefail; $(FLOW_OPENROAD) flow/synth_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/1_synth_report.log | grep -E "^(cells|\[stage\])"
	@grep -E "^real" $(FLOW_DIR)/logs/1_synth.log || true

# ----------------------------------------------------------------------------
# Floorplan, power and placement (OpenROAD)
# ----------------------------------------------------------------------------
SCAN_SWAP   := $(wildcard flow/scan_swap.tcl)
SCAN_STITCH := $(wildcard flow/scan_stitch.tcl) flow/scan_enable.tcl

$(eval $(call flow_stage,2_1_floorplan,floorplan,$(FLOW_DIR)/1_synth.v,flow/pins.tsv))
$(eval $(call flow_stage,2_2_scan_swap,scan_swap_hook,$(FLOW_DIR)/2_1_floorplan.odb,$(SCAN_SWAP)))
$(eval $(call flow_stage,2_3_tapcell,tapcell,$(FLOW_DIR)/2_2_scan_swap.odb,))
$(eval $(call flow_stage,2_4_pdn,pdn,$(FLOW_DIR)/2_3_tapcell.odb,))
$(eval $(call flow_stage,3_1_regions,regions,$(FLOW_DIR)/2_4_pdn.odb,$(FLOW_DIR)/1_synth.v))
$(eval $(call flow_stage,3_2_global_place,global_place,$(FLOW_DIR)/3_1_regions.odb,flow/layout_image.py))
$(eval $(call flow_stage,3_3_scan_stitch,scan_stitch_hook,$(FLOW_DIR)/3_2_global_place.odb,$(SCAN_STITCH)))
$(eval $(call flow_stage,3_4_resize,resize,$(FLOW_DIR)/3_3_scan_stitch.odb,))
$(eval $(call flow_stage,3_place,detail_place,$(FLOW_DIR)/3_4_resize.odb,))

floorplan: $(FLOW_DIR)/2_4_pdn.odb

place: $(FLOW_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Continuous integration: synthesis through global placement and stitching
# ----------------------------------------------------------------------------
# The checks fail the target on an unmatched name in the constraints, an
# untimed endpoint, a misplaced RAM or an open supply.
$(FLOW_DIR)/3_3_scan_stitch.checked: $(FLOW_DIR)/3_3_scan_stitch.odb flow/check.tcl constraints/shift.sdc $(FLOW_COMMON) flow-force
	$(call step_locked,do-place-check CHECK_DB=3_3_scan_stitch.odb)
	$(step_listed)

do-place-check: do-check
	@touch $(FLOW_DIR)/3_3_scan_stitch.checked

ci-place: $(FLOW_DIR)/3_3_scan_stitch.checked

CHECK_DB ?= 3_3_scan_stitch.odb
do-check:
	@mkdir -p $(FLOW_DIR)/logs
	@set -o pipefail; CHECK_DB=$(CHECK_DB) $(FLOW_OPENROAD) flow/check.tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/check.log | grep -E "^check"
