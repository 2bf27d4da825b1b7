# ------------------------------------------------------------------------------
# handoff.mk: physical hand-off views and their checks
# ------------------------------------------------------------------------------

HANDOFF_DIR    ?= build/handoff
HANDOFF_WORK   ?= build/handoff_work
VIEWS_DIR      ?= views
INTERFACE_DOC  ?= doc/interface.rst
LAYOUT_DIR     ?= build/layout
CHECK_DIR      ?= build/checks
CHECK_LEF      ?= $(HANDOFF_DIR)/gcr_packer.lef
CHECK_PINS     ?= $(HANDOFF_DIR)/gcr_packer_pins.csv
CHECK_DEF      ?= $(LAYOUT_DIR)/final.def

SPEF_VIEWS     := $(HANDOFF_DIR)/gcr_packer_SS.spef $(HANDOFF_DIR)/gcr_packer_FF.spef
HANDOFF_VIEWS  += $(HANDOFF_DIR)/gcr_packer.gds $(HANDOFF_DIR)/gcr_packer.lef $(HANDOFF_DIR)/gcr_packer.v \
                  $(SPEF_VIEWS) $(HANDOFF_DIR)/gcr_packer_pins.csv

LEF_WORK_DIR   := $(HANDOFF_WORK)/abstract
VIEW_TOOL_ENV  := PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR)
# A level's outline settings can name its own macro views.
ifdef OUTLINE_SETTINGS
VIEW_TOOL_ENV += OUTLINE_SETTINGS=$(OUTLINE_SETTINGS)
endif

.PHONY: views-physical check-lef check-pin-order test-check-lef test-check-pin-order

# ------------------------------------------------------------------------------
# GDS and netlist
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/gcr_packer.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/gcr_packer.v: $(LAYOUT_DIR)/final.v scripts/write_netlist.py
	$(PYTHON) scripts/write_netlist.py $< --platform $(PLATFORM_DIR) --out $@

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
$(LEF_WORK_DIR)/merged.lef $(LEF_WORK_DIR)/exact.lef &: $(LAYOUT_DIR)/final.odb flow/abstract.tcl flow/settings.tcl
	@mkdir -p $(LEF_WORK_DIR)
	@echo "handoff: abstracts of the routed layout, log in $(LEF_WORK_DIR)/abstract.log"
	@$(VIEW_TOOL_ENV) ABSTRACT_DIR=$(LEF_WORK_DIR) \
	    $(PNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/abstract.tcl \
	    > $(LEF_WORK_DIR)/abstract.log 2>&1 \
	    || { tail -n 20 $(LEF_WORK_DIR)/abstract.log; rm -f $(LEF_WORK_DIR)/*.lef; exit 1; }

LAYOUT_LEF := $(if $(HANDOFF_START_LEF),$(HANDOFF_WORK)/layout_abstract.lef,$(HANDOFF_DIR)/gcr_packer.lef)

$(LAYOUT_LEF): $(LEF_WORK_DIR)/merged.lef $(LEF_WORK_DIR)/exact.lef $(LAYOUT_DIR)/final.def \
        flow/settings.tcl scripts/write_abstract.py scripts/handoff_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/write_abstract.py --merged $(LEF_WORK_DIR)/merged.lef --exact $(LEF_WORK_DIR)/exact.lef \
	    --def $(LAYOUT_DIR)/final.def --settings flow/settings.tcl --platform $(PLATFORM_DIR) --out $@

# A metal-only change hands off the LEF of the layout it started from, since
# the chip top keeps it. The chip routes over the block only in the keep-out
# and on the reserved tracks, which the rule check holds free, so the start's
# LEF stays a valid abstract once the new layout's own abstract has the same
# outline and pins; the two differ only in obstructions elsewhere.
ifdef HANDOFF_START_LEF
$(HANDOFF_DIR)/gcr_packer.lef: $(LAYOUT_LEF) $(HANDOFF_START_LEF) scripts/compare_release_views.py
	$(PYTHON) scripts/compare_release_views.py --lef $(HANDOFF_START_LEF) $(LAYOUT_LEF)
	cp $(HANDOFF_START_LEF) $@
endif

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# OpenROAD extracts from the DEF as sign-off does, and with the same via
# resistances its file equals sign-off's parasitics. The router's own
# extraction read 7.9% more total capacitance than sign-off's on the
# signed-off layout.
$(SPEF_VIEWS) &: $(LAYOUT_DIR)/final.def flow/extract.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: parasitics of the routed layout, log in $(HANDOFF_WORK)/extract.log"
	@$(VIEW_TOOL_ENV) SPEF_FILES="$(SPEF_VIEWS)" \
	    $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/extract.tcl \
	    > $(HANDOFF_WORK)/extract.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/extract.log; rm -f $(SPEF_VIEWS); exit 1; }

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/gcr_packer_pins.csv: $(LAYOUT_DIR)/final.def $(INTERFACE_DOC) scripts/write_pin_order.py \
        scripts/handoff_files.py
	$(PYTHON) scripts/write_pin_order.py --def $(LAYOUT_DIR)/final.def --interface $(INTERFACE_DOC) --out $@

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------
views-physical: $(HANDOFF_DIR)/gcr_packer.lef $(HANDOFF_DIR)/gcr_packer_pins.csv
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# ------------------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------------------
# The views and the layout are no prerequisites: a missing file fails the
# check with its name, instead of stopping make.
check-lef:
	$(PYTHON) scripts/check_lef.py $(CHECK_LEF) --def $(CHECK_DEF) --settings flow/settings.tcl \
	    --platform $(PLATFORM_DIR)

check-pin-order:
	$(PYTHON) scripts/check_pin_order.py $(CHECK_PINS) --def $(CHECK_DEF) --interface $(INTERFACE_DOC)

test-check-lef: $(HANDOFF_DIR)/gcr_packer.lef
	$(PYTHON) tests/checks/test_lef.py $(HANDOFF_DIR)/gcr_packer.lef $(LAYOUT_DIR)/final.def \
	    --settings flow/settings.tcl --platform $(PLATFORM_DIR) --work $(CHECK_DIR)/tests/lef

test-check-pin-order: $(HANDOFF_DIR)/gcr_packer_pins.csv
	$(PYTHON) tests/checks/test_pin_order.py $(HANDOFF_DIR)/gcr_packer_pins.csv $(LAYOUT_DIR)/final.def \
	    --interface $(INTERFACE_DOC) --work $(CHECK_DIR)/tests/pin_order
