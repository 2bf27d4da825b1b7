# ------------------------------------------------------------------------------
# timing_views.mk: hand-off SDC and Liberty models of the block
# ------------------------------------------------------------------------------

LAYOUT_DIR     ?= build/layout
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PYTHON         ?= python3
TOOL_THREADS   ?= 4
STA            ?= sta
CHECK_DIR      ?= build/checks

HANDOFF_DIR    ?= build/handoff
VIEWS_DIR      ?= views
TIMING_DIR     := $(HANDOFF_DIR)/timing
TIMING_MODES   := func shift
TIMING_CORNERS := SS FF
FUNC_SDC       ?= constraints/gcr_packer_func.sdc

TIMING_SDC_VIEWS := $(foreach mode,$(TIMING_MODES),$(HANDOFF_DIR)/gcr_packer_$(mode).sdc)
TIMING_LIB_VIEWS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
                        $(HANDOFF_DIR)/gcr_packer_$(mode)_$(corner).lib))
HANDOFF_VIEWS    += $(TIMING_SDC_VIEWS) $(TIMING_LIB_VIEWS)

TIMING_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR)
# A level's outline settings can name its own macro views.
ifdef OUTLINE_SETTINGS
TIMING_ENV += OUTLINE_SETTINGS=$(OUTLINE_SETTINGS)
endif

.PHONY: timing-views views-timing check-timing-model test-check-timing-model

timing-views: $(TIMING_SDC_VIEWS) $(TIMING_LIB_VIEWS)

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------
# Mean clock arrival at the registers, measured under the functional SDC. The
# clock network is the same in shift, and both hand-off SDCs take these values.
$(TIMING_DIR)/insertion_%.txt: $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/gcr_packer_%.spef \
        flow/insertion_delay.tcl flow/settings.tcl flow/timing_report.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@echo "views: insertion delay at $*"
	@start=$$(date +%s); \
	$(TIMING_ENV) INSERTION_CORNER=$* INSERTION_SDC=$(FUNC_SDC) \
	    INSERTION_SPEF=$(HANDOFF_DIR)/gcr_packer_$*.spef INSERTION_RESULT=$@ \
	    $(PNR) -no_init -threads $(TOOL_THREADS) -exit flow/insertion_delay.tcl \
	    > $(TIMING_DIR)/insertion_$*.log 2>&1 \
	    || { tail -n 20 $(TIMING_DIR)/insertion_$*.log; rm -f $@; exit 1; }; \
	echo "insertion_$* $$(( $$(date +%s) - start )) s" > $(TIMING_DIR)/insertion_$*.time

# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------
# Each mode's view comes from the grade's SDC of that mode, under the same
# name in every grade.
TIMING_SDC_func  := $(FUNC_SDC)
TIMING_SDC_shift := $(SHIFT_SDC)

define timing_sdc
$(HANDOFF_DIR)/gcr_packer_$(1).sdc: $(TIMING_SDC_$(1)) scripts/write_handoff_sdc.py $(SDC_FILES) \
        $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/insertion_$(corner).txt)
	@echo "views: hand-off SDC of $(1)"
	@$(PYTHON) scripts/write_handoff_sdc.py $$< \
	    $(foreach corner,$(TIMING_CORNERS),--insertion $(TIMING_DIR)/insertion_$(corner).txt) --out $$@
endef

$(foreach mode,$(TIMING_MODES),$(eval $(call timing_sdc,$(mode))))

# ------------------------------------------------------------------------------
# Liberty models
# ------------------------------------------------------------------------------
# $(call timing_model,MODE,CORNER)
# One corner a session, from the hand-off SDC without its driving cells.
define timing_model
$(HANDOFF_DIR)/gcr_packer_$(1)_$(2).lib: $(HANDOFF_DIR)/gcr_packer_$(1).sdc $(HANDOFF_DIR)/gcr_packer_$(2).spef \
        $(LAYOUT_DIR)/final.odb flow/timing_model.tcl flow/settings.tcl
	@mkdir -p $(TIMING_DIR)
	@echo "views: timing model of $(1) at $(2)"
	@grep -v '^set_driving_cell' $$< > $(TIMING_DIR)/gcr_packer_$(1)_$(2).sdc
	@start=$$$$(date +%s); \
	$(TIMING_ENV) MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_SDC=$(TIMING_DIR)/gcr_packer_$(1)_$(2).sdc \
	    MODEL_SPEF=$(HANDOFF_DIR)/gcr_packer_$(2).spef MODEL_LIBRARY=gcr_packer_$(1)_$(2) MODEL_LIBERTY=$$@ \
	    $(PNR) -no_init -threads $(TOOL_THREADS) -exit flow/timing_model.tcl \
	    > $(TIMING_DIR)/model_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(TIMING_DIR)/model_$(1)_$(2).log; rm -f $$@; exit 1; }; \
	echo "model_$(1)_$(2) $$$$(( $$$$(date +%s) - start )) s" > $(TIMING_DIR)/model_$(1)_$(2).time
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
    $(eval $(call timing_model,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# Committed copies
# ------------------------------------------------------------------------------
views-timing: $(TIMING_SDC_VIEWS) $(TIMING_LIB_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# ------------------------------------------------------------------------------
# Check of the models and its failure test
# ------------------------------------------------------------------------------
# The layout and the views are no prerequisites of the check: a missing file
# fails it with its name.
CHECK_TIMING_MODEL := $(PYTHON) scripts/check_timing_model.py --platform $(PLATFORM_DIR) \
    --router "$(PNR)" --sta $(STA) --jobs $(TOOL_THREADS)

check-timing-model:
	$(CHECK_TIMING_MODEL) $(LAYOUT_DIR)/final.odb --views $(HANDOFF_DIR) --mode-sdc func=$(FUNC_SDC) \
	    --work $(CHECK_DIR)/timing_model

test-check-timing-model: $(TIMING_SDC_VIEWS) $(TIMING_LIB_VIEWS)
	$(PYTHON) tests/checks/test_timing_model.py $(LAYOUT_DIR)/final.odb --views $(HANDOFF_DIR) \
	    --platform $(PLATFORM_DIR) --router "$(PNR)" --sta $(STA) --mode-sdc func=$(FUNC_SDC) \
	    --work $(CHECK_DIR)/tests/timing_model
