# ------------------------------------------------------------------------------
# Makefile: gcr_packer synthesis and layout targets
# ------------------------------------------------------------------------------

# The equivalence check proves the placed netlist, the last one of the flow
# that runs on every landing.
LAYOUT_DIR     ?= build/layout
EQUIV_NETLIST  ?= $(LAYOUT_DIR)/7_place.v

include tools/tools.mk

.DEFAULT_GOAL := place

# ------------------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------------------
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(SYNTH_SDC)
LAYOUT_THREADS ?= $(TOOL_THREADS)
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
OPENROAD       ?= openroad
PYTHON         ?= python3

LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
              NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC)
FLOW_COMMON := flow/settings.tcl flow/read_libraries.tcl

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(call layout_stage,STAGE,SCRIPT,INPUTS)
# A stage runs again when the content of its script, the common settings or
# its inputs changes (content stamp), and its log and run time go to logs/.
define layout_stage
$(LAYOUT_DIR)/$(1).inputs: tools_always $(3)
	$$(call content_stamp,$$@,$(PNR) -version,$(2) $(FLOW_COMMON) $(3))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: $(1) ($(2))"
	@start=$$$$(date +%s); \
	$(LAYOUT_ENV) $(PNR) -no_init -threads $(LAYOUT_THREADS) -exit $(2) \
	    > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/$(1).time
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,flow/read_constraints.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(eval $(call layout_stage,2_scan,flow/scan_swap.tcl,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,flow/macros.tcl,$(LAYOUT_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_pins,flow/pins.tcl,$(LAYOUT_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/4_pins.odb))
$(eval $(call layout_stage,6_tracks,flow/tracks.tcl,$(LAYOUT_DIR)/5_pdn.odb))
$(eval $(call layout_stage,7_place,flow/place.tcl,flow/read_constraints.tcl $(LAYOUT_DIR)/6_tracks.odb $(LAYOUT_SDC)))

# The picture is drawn by the open OpenROAD from the DEF, since the router
# writes a database that it can't read.
$(LAYOUT_DIR)/reports/7_place.png: $(LAYOUT_DIR)/7_place.odb flow/picture.tcl
	@echo "layout: picture of the placed design"
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) DEF=$(LAYOUT_DIR)/7_place.def IMAGE=$@ \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	    > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

$(EQUIV_DIR)/equiv.inputs: $(EQUIV_NETLIST)
$(LAYOUT_DIR)/7_place.v: $(LAYOUT_DIR)/7_place.odb

.PHONY: floorplan place check-floorplan test-check-floorplan layout-times

floorplan: $(LAYOUT_DIR)/6_tracks.odb

place: $(LAYOUT_DIR)/7_place.odb $(LAYOUT_DIR)/reports/7_place.png

layout-times:
	@cat $(wildcard $(LAYOUT_DIR)/logs/*.time)

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py \
    --settings flow/settings.tcl --platform $(PLATFORM_DIR)

check-floorplan: $(LAYOUT_DIR)/7_place.odb
	$(CHECK_FLOORPLAN) $(LAYOUT_DIR)/7_place.def

test-check-floorplan: $(LAYOUT_DIR)/7_place.odb
	$(PYTHON) tests/floorplan/broken_layouts.py $(LAYOUT_DIR)/7_place.def $(LAYOUT_DIR)/tests

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
.PHONY: clean clean-layout

clean-layout:
	rm -rf $(LAYOUT_DIR)/[0-9]_* $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/tests

clean: clean-layout
	rm -rf $(SYNTH_DIR) build/equiv
