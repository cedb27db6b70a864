# ============================================================================
# route.mk: detailed routing, fill, the final database and GDS
# ============================================================================

# Detailed routing runs on more threads than the other stages. The count is
# recorded in the stage's hash through this file, which is one of its
# inputs, since the router's result depends on it.
ROUTE_THREADS := 12

.PHONY: detail-route

$(eval $(call flow_stage,5_2_detail_route,detail_route,$(FLOW_DIR)/5_1_global_route.odb,flow/route.mk))
do-detail-route: FLOW_THREADS := $(ROUTE_THREADS)
do-detail-route: export NUM_CORES := $(ROUTE_THREADS)

detail-route: $(FLOW_DIR)/5_2_detail_route.odb

# The timing ECO runs the router again with its thread count
$(eval $(call flow_stage,5_3_eco,eco,$(FLOW_DIR)/5_2_detail_route.odb,flow/route.mk flow/corners.tcl flow/eco_route.tcl flow/clock_trim.tcl constraints/func.sdc constraints/shift.sdc))
do-eco: FLOW_THREADS := $(ROUTE_THREADS)
do-eco: export NUM_CORES := $(ROUTE_THREADS)

$(eval $(call flow_stage,6_1_fill,fill,$(FLOW_DIR)/5_3_eco.odb,flow/route.mk))
$(eval $(call flow_stage,final,final,$(FLOW_DIR)/6_1_fill.odb,flow/route.mk flow/corners.tcl))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads final.def with the kit's LEFs and replaces each cell by its
# GDS. The RAMs have no layout (fakeram*, fakeregfile*) and stay empty
# cells: sign-off takes a macro without GDS as a black box. The LEF paths in
# the technology file count from the DEF's folder.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KLAYOUT_GDS  := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PYTHON_EXE   ?= python3

.PHONY: gds do-gds

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/route.mk flow/gds_image.py
	$(call step_locked,do-gds)
	$(step_listed)

do-gds:
	@echo "== final.gds: KLayout stream of final.def"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_DIR)
	@set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=aoraki_lu -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/final.new.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/final_gds.log | grep -E "ERROR|Error" || true
	@test -s $(FLOW_DIR)/final.new.gds || { echo "final.gds: no stream written"; exit 1; }
	@mv -f $(FLOW_DIR)/final.new.gds $(FLOW_DIR)/final.gds
	klayout -zz -r flow/gds_image.py -rd input=$(FLOW_DIR)/final.gds -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd output=$(FLOW_DIR)/reports/final.png
