# ------------------------------------------------------------------------------
# last_error.mk: functional ECO of the released layout
# ------------------------------------------------------------------------------

# The release database, its synthesis netlist and the new synthesis netlist
# enter the stamps by content only, so that no rule of the release flow or
# of synthesis runs from here. The new netlist must be made first.
ECO_LAYOUT_DIR    ?= build/last_error/layout
BASE_LAYOUT_DIR   ?= build/layout
ECO_SYNTH_NETLIST ?= build/last_error/synth/gcr_packer.v
ECO_BASE_NETLIST  ?= $(SYNTH_NETLIST)
ECO_SDC           ?= $(LAYOUT_SDC)
ECO_ABC           ?= yosys-abc

ECO_START_FILES := $(BASE_LAYOUT_DIR)/final.odb $(BASE_LAYOUT_DIR)/final.v $(BASE_LAYOUT_DIR)/final.def \
                  $(BASE_LAYOUT_DIR)/scan_chains.txt
ECO_EDIT       := $(ECO_LAYOUT_DIR)/last_error_edit.tcl
ECO_ENV        := PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
                  BASE_LAYOUT_DIR=$(BASE_LAYOUT_DIR) SDC=$(ECO_SDC) ECO_EDIT=$(ECO_EDIT)
ECO_CONES      := $(PYTHON) scripts/patch_cones.py --old $(ECO_BASE_NETLIST) --new $(ECO_SYNTH_NETLIST) \
                  --routed $(BASE_LAYOUT_DIR)/final.v --platform $(PLATFORM_DIR) --abc $(ECO_ABC)

# ------------------------------------------------------------------------------
# Cone patch
# ------------------------------------------------------------------------------
$(ECO_LAYOUT_DIR)/9_0_cones.inputs: tools_always
	$(call content_stamp,$@,$(ECO_ABC) -c version,scripts/patch_cones.py $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST) $(BASE_LAYOUT_DIR)/final.v)

$(ECO_EDIT): $(ECO_LAYOUT_DIR)/9_0_cones.inputs
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@echo "layout: 9_0_cones (scripts/patch_cones.py)"
	@start=$$(date +%s); \
	$(ECO_CONES) --edit $@.new --report $(ECO_LAYOUT_DIR)/reports/9_0_cones.rpt \
	    > $(ECO_LAYOUT_DIR)/logs/9_0_cones.log 2>&1 \
	    || { tail -n 40 $(ECO_LAYOUT_DIR)/logs/9_0_cones.log; rm -f $@.new; exit 1; }; \
	mv $@.new $@; \
	echo "9_0_cones $$(( $$(date +%s) - start )) s" > $(ECO_LAYOUT_DIR)/logs/9_0_cones.time

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(call eco_stage,STAGE,SCRIPT,INPUTS,STAMPED)
# As layout_stage in the Makefile; STAMPED files count by content alone.
define eco_stage
$(ECO_LAYOUT_DIR)/$(1).inputs: tools_always $(3)
	$$(call content_stamp,$$@,$(PNR) -version,$(2) $(FLOW_COMMON) $(3) $(4))

$(ECO_LAYOUT_DIR)/$(1).odb: $(ECO_LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@echo "layout: $(1) ($(2))"
	@start=$$$$(date +%s); \
	$(ECO_ENV) $(PNR) -no_init -threads $(LAYOUT_THREADS) -exit $(2) \
	    > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(ECO_LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO_LAYOUT_DIR)/logs/$(1).time
endef

$(eval $(call eco_stage,9_1_patch,flow/last_error_patch.tcl,flow/last_error_room.tcl flow/padding.tcl $(ECO_EDIT),$(ECO_START_FILES)))
$(eval $(call eco_stage,9_2_route,flow/last_error_route.tcl,flow/last_error_room.tcl flow/padding.tcl flow/timing_report.tcl flow/repair_bounds.tcl flow/read_corners.tcl flow/read_constraints.tcl $(ECO_LAYOUT_DIR)/9_1_patch.odb,$(ECO_SDC)))

$(ECO_LAYOUT_DIR)/9_1_patch.v $(ECO_LAYOUT_DIR)/scan_chains.txt: $(ECO_LAYOUT_DIR)/9_1_patch.odb
$(ECO_LAYOUT_DIR)/9_2_route.v $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v: \
        $(ECO_LAYOUT_DIR)/9_2_route.odb

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------
# Every endpoint of the routed netlist must match the new synthesis netlist
# in structure or be proved equal to it.
$(ECO_LAYOUT_DIR)/reports/%_cones_check.rpt: $(ECO_LAYOUT_DIR)/%.v scripts/patch_cones.py
	@echo "layout: cone check of $*.v"
	@$(ECO_CONES) --check $< --report $@.new > $(ECO_LAYOUT_DIR)/logs/$*_cones_check.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT_DIR)/logs/$*_cones_check.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(ECO_LAYOUT_DIR)/reports/last_error_changes.rpt: $(ECO_LAYOUT_DIR)/final.def scripts/layout_changes.py
	@echo "layout: changes against $(BASE_LAYOUT_DIR)"
	@$(PYTHON) scripts/layout_changes.py $(BASE_LAYOUT_DIR)/final.def $< > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: last-error-eco last-error-times

last-error-eco: $(ECO_LAYOUT_DIR)/9_2_route.odb \
                $(ECO_LAYOUT_DIR)/reports/9_1_patch_cones_check.rpt \
                $(ECO_LAYOUT_DIR)/reports/9_2_route_cones_check.rpt \
                $(ECO_LAYOUT_DIR)/reports/last_error_changes.rpt

last-error-times:
	@cat $(wildcard $(ECO_LAYOUT_DIR)/logs/*.time)
