# ============================================================================
# backend.mk: clock tree, post-tree repair and global routing
# ============================================================================

.PHONY: cts route

$(eval $(call flow_stage,4_1_cts,cts,$(FLOW_DIR)/3_place.odb,flow/backend.mk flow/cts_balance.tcl))
$(eval $(call flow_stage,4_2_cts_repair,cts_repair,$(FLOW_DIR)/4_1_cts.odb,flow/backend.mk flow/corners.tcl))
$(eval $(call flow_stage,5_1_global_route,global_route,$(FLOW_DIR)/4_2_cts_repair.odb,flow/backend.mk flow/corners.tcl flow/layout_image.py))

cts: $(FLOW_DIR)/4_2_cts_repair.odb

route: $(FLOW_DIR)/5_1_global_route.odb

# Detailed routing, fill, the final database and GDS are in flow/route.mk
