# ------------------------------------------------------------------------------
# eco.mk: functional ECO of a routed layout
# ------------------------------------------------------------------------------

# The level sets the change's name, its start folder, the synthesis netlist
# of the start layout and the name prefix of the new cells and nets. The
# start files and both synthesis netlists enter the stamps by content only,
# so that no rule of the start level or of synthesis runs from here. They
# must be made first. Unless the level says otherwise, a new flop joins the
# nearest chain and no cone is split.
ECO_NEW_NETLIST     ?= $(ECO_SYNTH_NETLIST)
ECO_SDC             ?= $(LAYOUT_SDC)
ECO_CHAIN_CHOICE    ?= nearest
ECO_CHAIN_REACH     ?= 0
ECO_SETUP_ENDPOINTS ?=
ECO_SETUP_TARGET    ?= 0

ECO_START_FILES := $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.v $(ECO_START_DIR)/final.def \
                   $(ECO_START_DIR)/scan_chains.txt
ECO_EDIT        := $(LAYOUT_DIR)/$(ECO_NAME)_edit.tcl
ECO_CHANGES     := $(LAYOUT_DIR)/reports/$(ECO_NAME)_changes.rpt
ECO_SETTINGS    := ECO_PREFIX=$(ECO_PREFIX) ECO_CHAIN_CHOICE=$(ECO_CHAIN_CHOICE) \
                   ECO_CHAIN_REACH=$(ECO_CHAIN_REACH) ECO_SETUP_ENDPOINTS='$(ECO_SETUP_ENDPOINTS)' \
                   ECO_SETUP_TARGET=$(ECO_SETUP_TARGET)
ECO_ENV         := PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) START_LAYOUT_DIR=$(ECO_START_DIR) \
                   SDC=$(ECO_SDC) ECO_EDIT=$(ECO_EDIT) $(ECO_SETTINGS)
ECO_CONES       := $(PYTHON) scripts/patch_cones.py --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) \
                   --routed $(ECO_START_DIR)/final.v --platform $(PLATFORM_DIR) --prefix $(ECO_PREFIX)
ECO_PROOFS      := tools/cone_proofs.py

# ------------------------------------------------------------------------------
# Cone patch
# ------------------------------------------------------------------------------
$(LAYOUT_DIR)/9_0_cones.inputs: tools_always
	$(call content_stamp,$@,$(EQUIV) --version; echo prefix $(ECO_PREFIX),scripts/patch_cones.py $(ECO_PROOFS) $(ECO_OLD_NETLIST) $(ECO_NEW_NETLIST) $(ECO_START_DIR)/final.v)

$(ECO_EDIT): $(LAYOUT_DIR)/9_0_cones.inputs
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: 9_0_cones (scripts/patch_cones.py)"
	@start=$$(date +%s); \
	$(ECO_CONES) --edit $@.new --report $(LAYOUT_DIR)/reports/9_0_cones.rpt \
	    > $(LAYOUT_DIR)/logs/9_0_cones.log 2>&1 \
	    || { tail -n 40 $(LAYOUT_DIR)/logs/9_0_cones.log; rm -f $@.new; exit 1; }; \
	mv $@.new $@; \
	echo "9_0_cones $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/9_0_cones.time

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(call eco_stage,STAGE,SCRIPT,INPUTS,STAMPED)
# As layout_stage in the Makefile, with the change's settings in the stamp;
# STAMPED files count by content alone.
define eco_stage
$(LAYOUT_DIR)/$(1).inputs: tools_always $(3)
	$$(call content_stamp,$$@,$(PNR) -version; echo "$(ECO_SETTINGS)",$(2) $(FLOW_COMMON) $(3) $(4))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: $(1) ($(2))"
	@start=$$$$(date +%s); \
	$(ECO_ENV) $(PNR) -no_init -threads $(LAYOUT_THREADS) -exit $(2) \
	    > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/$(1).time
endef

$(eval $(call eco_stage,9_1_patch,flow/eco_patch.tcl,flow/eco_room.tcl flow/padding.tcl $(ECO_EDIT),$(ECO_START_FILES)))
$(eval $(call eco_stage,9_2_route,flow/eco_route.tcl,flow/eco_room.tcl flow/padding.tcl flow/timing_report.tcl flow/repair_bounds.tcl flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_DIR)/9_1_patch.odb,$(ECO_SDC)))

$(LAYOUT_DIR)/9_1_patch.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/9_1_patch.odb
$(LAYOUT_DIR)/9_2_route.v $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: \
        $(LAYOUT_DIR)/9_2_route.odb

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------
# Every endpoint of the routed netlist must match the new synthesis netlist
# in structure or be proved equal to it.
$(LAYOUT_DIR)/reports/%_cones_check.rpt: $(LAYOUT_DIR)/%.v scripts/patch_cones.py $(ECO_PROOFS)
	@echo "layout: cone check of $*.v"
	@$(ECO_CONES) --check $< --report $@.new > $(LAYOUT_DIR)/logs/$*_cones_check.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/$*_cones_check.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(ECO_CHANGES): $(LAYOUT_DIR)/final.def scripts/layout_changes.py
	@echo "layout: changes against $(ECO_START_DIR)"
	@$(PYTHON) scripts/layout_changes.py $(ECO_START_DIR)/final.def $< > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: eco-layout eco-times

eco-layout: $(LAYOUT_DIR)/9_2_route.odb \
            $(LAYOUT_DIR)/reports/9_1_patch_cones_check.rpt \
            $(LAYOUT_DIR)/reports/9_2_route_cones_check.rpt \
            $(ECO_CHANGES)

eco-times:
	@cat $(wildcard $(LAYOUT_DIR)/logs/*.time)
