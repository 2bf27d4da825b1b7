# ------------------------------------------------------------------------------
# recovery.mk: clock tree, chain order and repair stages of releases 1.4 and 1.5
# ------------------------------------------------------------------------------

# The shared routing and timing ECO scripts read this level's settings:
# release 1.4's, or the 1.2 GHz grade's, which start from them.
LEVEL_SETTINGS ?= flow/recovery_settings.tcl
LAYOUT_ENV += LAYOUT_SETTINGS=$(LEVEL_SETTINGS)
RECOVERY_COMMON := flow/recovery_settings.tcl $(filter-out flow/recovery_settings.tcl,$(LEVEL_SETTINGS)) tools/hooks/hold_repair.tcl flow/padding.tcl flow/timing_report.tcl \
                   flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_SDC)

$(eval $(call layout_stage,8_2_1_tree,flow/recovery_tree.tcl,tools/hooks/trunk_layers.tcl $(RECOVERY_COMMON) $(LAYOUT_DIR)/8_1_stitch.odb))
$(eval $(call layout_stage,8_2_2_restitch,flow/recovery_stitch.tcl,$(RECOVERY_COMMON) $(LAYOUT_DIR)/8_2_1_tree.odb))
$(eval $(call layout_stage,8_2_cts,flow/recovery_repair.tcl,flow/repair_bounds.tcl $(RECOVERY_COMMON) $(LAYOUT_DIR)/8_2_2_restitch.odb))
$(eval $(call layout_stage,8_3_route,flow/route.tcl,flow/repair_bounds.tcl $(RECOVERY_COMMON) $(LAYOUT_DIR)/8_2_cts.odb))
$(eval $(call layout_stage,8_4_eco,flow/eco.tcl,flow/repair_bounds.tcl $(RECOVERY_COMMON) $(LAYOUT_DIR)/8_3_route.odb $(LAYOUT_DIR)/scan_chains.txt))

# The chains are ordered again behind the tree, and the routing and ECO
# stages hold that order.
$(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/8_2_2_restitch.odb

include scripts/hold.mk
