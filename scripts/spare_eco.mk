# ------------------------------------------------------------------------------
# spare_eco.mk: metal-only ECO of a routed layout with its spare cells
# ------------------------------------------------------------------------------

# The level sets the table of spare gates and the start folder. The start
# layout, its chain order and its spare report enter the stamps by content
# only, so that no rule of the start level runs from here: make them first
# (make LEVEL=compact layout spare-report).
SPARE_START_REPORT ?= build/compact/checks/spares/spares.rpt
SPARE_NET_PREFIX   ?= ec_
SPARE_MAP_OPTIONS  ?=
SPARE_EDIT         := $(LAYOUT_DIR)/9_0_edit.tcl
SPARE_NETS         := $(LAYOUT_DIR)/9_0_nets.txt
SPARE_USED         := $(LAYOUT_DIR)/9_0_used.txt
SPARE_ENV          := PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) \
                      LAYOUT_SETTINGS=$(LEVEL_SETTINGS) OUTLINE_SETTINGS=$(OUTLINE_SETTINGS) \
                      START_LAYOUT_DIR=$(ECO_START_DIR) ECO_EDIT=$(SPARE_EDIT) ECO_NETS=$(SPARE_NETS) \
                      ECO_NET_PREFIX=$(SPARE_NET_PREFIX)
SPARE_COMMON       := flow/settings.tcl flow/read_libraries.tcl $(LEVEL_SETTINGS) $(OUTLINE_SETTINGS)
SPARE_START_FILES  := $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.def $(ECO_START_DIR)/scan_chains.txt \
                      $(SPARE_START_REPORT)

# $(call spare_stage,STAGE,SCRIPT,INPUTS,STAMPED,TARGET)
# Runs SCRIPT in the router when the content of it, the common settings,
# INPUTS or STAMPED changes; TARGET is the file that the stage writes last.
define spare_stage
$(LAYOUT_DIR)/$(1).inputs: tools_always $(3)
	$$(call content_stamp,$$@,$(PNR) -version,$(2) $(SPARE_COMMON) $(3) $(4))

$(5): $(LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: $(1) ($(2))"
	@start=$$$$(date +%s); \
	$(SPARE_ENV) $(PNR) -no_init -threads $(LAYOUT_THREADS) -exit $(2) \
	    > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/$(1).time
endef

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------
$(LAYOUT_DIR)/9_0_map.inputs: tools_always
	$(call content_stamp,$@,echo $(SPARE_MAP_OPTIONS); $(PYTHON) --version,scripts/spare_patch.py scripts/check_spares.py $(SPARE_TABLE) $(SPARE_START_FILES))

$(SPARE_EDIT): $(LAYOUT_DIR)/9_0_map.inputs
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: 9_0_map (scripts/spare_patch.py $(SPARE_TABLE))"
	@$(PYTHON) scripts/spare_patch.py $(SPARE_TABLE) --start $(ECO_START_DIR)/final.def \
	    --spares $(SPARE_START_REPORT) --chains $(ECO_START_DIR)/scan_chains.txt \
	    --edit $@.new --nets $(SPARE_NETS) --used $(SPARE_USED) --chains-out $(LAYOUT_DIR)/scan_chains.txt \
	    --report $(LAYOUT_DIR)/reports/9_0_map.rpt $(SPARE_MAP_OPTIONS) > $(LAYOUT_DIR)/logs/9_0_map.log 2>&1 \
	    || { cat $(LAYOUT_DIR)/logs/9_0_map.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(SPARE_NETS) $(SPARE_USED) $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/reports/9_0_map.rpt: $(SPARE_EDIT)

# ------------------------------------------------------------------------------
# Edit, route, splice and final files
# ------------------------------------------------------------------------------
$(eval $(call spare_stage,9_1_edit,flow/spare_edit.tcl,$(SPARE_EDIT) $(SPARE_NETS),$(ECO_START_DIR)/final.odb,$(LAYOUT_DIR)/9_1_edit.def))
$(eval $(call spare_stage,9_2_route,flow/spare_route.tcl,$(LAYOUT_DIR)/9_1_edit.def $(SPARE_NETS),,$(LAYOUT_DIR)/9_2_route_held.def))

$(LAYOUT_DIR)/9_3_splice.def: $(LAYOUT_DIR)/9_1_edit.def $(LAYOUT_DIR)/9_2_route_held.def scripts/splice_nets.py
	@echo "layout: 9_3_splice (scripts/splice_nets.py)"
	@$(PYTHON) scripts/splice_nets.py $(LAYOUT_DIR)/9_1_edit.def $(LAYOUT_DIR)/9_2_route_held.def \
	    --nets $(SPARE_NETS) --out $@.new > $(LAYOUT_DIR)/logs/9_3_splice.log 2>&1 \
	    || { cat $(LAYOUT_DIR)/logs/9_3_splice.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(eval $(call spare_stage,9_4_final,flow/spare_final.tcl,flow/timing_report.tcl flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_DIR)/9_3_splice.def $(LAYOUT_SDC),,$(LAYOUT_DIR)/9_4_final.v))

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/9_3_splice.def
	@cp $< $@

$(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/9_4_final.v
	@cp $(LAYOUT_DIR)/9_4_final.v $(LAYOUT_DIR)/final.v
	@cp $(LAYOUT_DIR)/9_4_final.odb $(LAYOUT_DIR)/final.odb

# ------------------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------------------
SPARE_CHANGES := $(LAYOUT_DIR)/reports/9_5_changes.rpt

$(SPARE_CHANGES): $(LAYOUT_DIR)/final.def scripts/layout_changes.py $(SPARE_NETS) $(SPARE_USED)
	@echo "layout: changes against $(ECO_START_DIR)"
	@$(PYTHON) scripts/layout_changes.py $(ECO_START_DIR)/final.def $< --touched $(SPARE_NETS) \
	    --renamed $(SPARE_USED) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: spare-eco

spare-eco: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(SPARE_CHANGES)

layout: spare-eco

# ------------------------------------------------------------------------------
# Hold buffers of the changed layout
# ------------------------------------------------------------------------------
LAYOUT_ENV += LAYOUT_SETTINGS=$(LEVEL_SETTINGS)
include scripts/hold.mk

# ------------------------------------------------------------------------------
# Failure tests
# ------------------------------------------------------------------------------
.PHONY: test-check-spare-eco

test-check-spare-eco: $(LAYOUT_DIR)/final.def $(SPARE_NETS) $(SPARE_USED)
	$(PYTHON) tests/checks/test_spare_eco.py --start $(ECO_START_DIR)/final.def --final $(LAYOUT_DIR)/final.def \
	    --nets $(SPARE_NETS) --used $(SPARE_USED) --platform $(PLATFORM_DIR) --work $(CHECK_DIR)/tests/spare_eco

test-checks: test-check-spare-eco
