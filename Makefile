# ------------------------------------------------------------------------------
# Makefile: gcr_packer synthesis and layout targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# base is the release 1.0 layout. last_error (release 1.1) and drain (release
# 1.2) are functional ECOs, each on the routed database of the level before
# it. recovery (release 1.4) lays out release 1.2's function anew with clock
# gates on the macros, and its views are the ones handed off. Each level has its own layout, view and
# check folders.
LEVEL ?= base

ifeq ($(LEVEL),base)
LAYOUT_DIR          ?= build/layout
HANDOFF_DIR         ?= build/handoff_1.0
HANDOFF_WORK        ?= build/handoff_1.0_work
CHECK_DIR           ?= build/checks
# make eco-source on this level copies the sources of release 1.1, which CI
# tests.
ECO_NAME            := last_error
ECO_PATCHES         := eco/last_error.patch

else ifeq ($(LEVEL),last_error)
ECO_NAME            := last_error
ECO_PATCHES         := eco/last_error.patch
ECO_START_DIR       := build/layout
ECO_OLD_NETLIST     := build/synth/gcr_packer.v
ECO_PREFIX          := eco_
HANDOFF_DIR         := build/handoff_1.1
HANDOFF_WORK        := build/handoff_1.1_work

else ifeq ($(LEVEL),drain)
ECO_NAME            := drain
ECO_PATCHES         := eco/last_error.patch eco/drain_priority.patch
ECO_START_DIR       := build/last_error/layout
ECO_OLD_NETLIST     := build/last_error/synth/gcr_packer.v
ECO_PREFIX          := drain_
# A new flop joins the shortest of the nearest chains whose stitch adds at
# most this much scan wire (um), to keep release 1.1's longest chain (734
# flops) from growing.
ECO_CHAIN_CHOICE    := shortest
ECO_CHAIN_REACH     := 10
# Release 1.1's read mux of LAST_ERROR overloads start cells on its worst
# paths. Their spare loads go to new buffers until the read data registers
# meet the target, a slack at SS by the flow's extraction (ps), which reads
# 20 to 25 ps below sign-off's on these paths.
ECO_SETUP_ENDPOINTS := u_registers.rdata_q*
ECO_SETUP_TARGET    := 70
HANDOFF_DIR         := build/handoff_1.2
HANDOFF_WORK        := build/handoff_1.2_work

else ifeq ($(LEVEL),recovery)
# Release 1.4 lays out release 1.2's function anew with clock gates on the
# SRAM macros and the pending segment copy: the clock gating patch goes onto
# the drain level's, into a copy and a synthesis of the level's own, and the
# layout has its own clock tree, chain order and repair stages.
ECO_NAME            := recovery
ECO_PATCHES         := eco/last_error.patch eco/drain_priority.patch eco/clock_gating.patch
LAYOUT_DIR          := build/recovery/layout
CHECK_DIR           := build/recovery/checks
HANDOFF_DIR         := build/handoff
HANDOFF_WORK        := build/handoff_work

else ifeq ($(LEVEL),1200mhz)
# Release 1.5 is release 1.4's function at the 1.2 GHz grade's clocks: the
# same patches into a copy of its own, synthesized at 0.833 ns and laid out
# by release 1.4's stages with the grade's SDCs and settings.
ECO_NAME            := 1200mhz
ECO_PATCHES         := eco/last_error.patch eco/drain_priority.patch eco/clock_gating.patch
LAYOUT_DIR          := build/1200mhz/layout
CHECK_DIR           := build/1200mhz/checks
HANDOFF_DIR         := build/handoff_1200mhz
HANDOFF_WORK        := build/handoff_1200mhz_work
FUNC_SDC            := constraints/gcr_packer_1200mhz_func.sdc
FLOW_SDC            := constraints/gcr_packer_1200mhz_flow.sdc
LEVEL_SETTINGS      := flow/grade_1200mhz_settings.tcl
OUTLINE_SETTINGS    := flow/grade_1200mhz_outline.tcl
VIEWS_DIR           := views/1200mhz

else ifeq ($(LEVEL),compact)
# Release 1.6 lays out release 1.4's function anew in the chip top's compact
# slot: the same patches into a copy of its own, synthesized at 0.937 ns and
# laid out by release 1.4's stages in its own outline, with spare cells.
ECO_NAME            := compact
ECO_PATCHES         := eco/last_error.patch eco/drain_priority.patch eco/clock_gating.patch
LAYOUT_DIR          := build/compact/layout
CHECK_DIR           := build/compact/checks
HANDOFF_DIR         := build/handoff_compact
HANDOFF_WORK        := build/handoff_compact_work
LEVEL_SETTINGS      := flow/compact_settings.tcl
OUTLINE_SETTINGS    := flow/compact_outline.tcl
VIEWS_DIR           := views/compact

else ifeq ($(LEVEL),error_clear)
# Release 1.7 adds a clearable VALID to LAST_ERROR and the revision to ID, as
# a metal-only ECO on release 1.6's routed database: the fourth patch goes
# onto the compact level's three, into a copy and a synthesis of the level's
# own, and the spare cells of release 1.6 carry the change.
ECO_NAME            := error_clear
ECO_PATCHES         := eco/last_error.patch eco/drain_priority.patch eco/clock_gating.patch \
                       eco/error_clear.patch
ECO_START_DIR       := build/compact/layout
SPARE_TABLE         := eco/error_clear_spares.txt
LAYOUT_DIR          := build/error_clear/layout
CHECK_DIR           := build/error_clear/checks
HANDOFF_DIR         := build/handoff_error_clear
HANDOFF_WORK        := build/handoff_error_clear_work
HANDOFF_START_LEF   := views/compact/gcr_packer.lef
LEVEL_SETTINGS      := flow/compact_settings.tcl
OUTLINE_SETTINGS    := flow/compact_outline.tcl
VIEWS_DIR           := views/error_clear

else ifeq ($(LEVEL),clear_guard)
# Release 1.7.1 keeps a clear of LAST_ERROR from hiding an unread error, as a
# second metal-only ECO, on release 1.7's routed database with the spare
# cells that release 1.7 left free: the guard patch goes onto the error_clear
# level's four, into a copy and a synthesis of the level's own.
ECO_NAME            := clear_guard
ECO_PATCHES         := eco/last_error.patch eco/drain_priority.patch eco/clock_gating.patch \
                       eco/error_clear.patch eco/clear_guard.patch
ECO_START_DIR       := build/error_clear/layout
SPARE_TABLE         := eco/clear_guard_spares.txt
SPARE_START_REPORT  := build/error_clear/checks/spares/spares.rpt
SPARE_START_USED    := build/error_clear/layout/9_0_used.txt
SPARE_NET_PREFIX    := cg_
SPARE_MAP_OPTIONS   := --all-links
LAYOUT_DIR          := build/clear_guard/layout
CHECK_DIR           := build/clear_guard/checks
HANDOFF_DIR         := build/handoff_clear_guard
HANDOFF_WORK        := build/handoff_clear_guard_work
HANDOFF_START_LEF   := views/compact/gcr_packer.lef
LEVEL_SETTINGS      := flow/compact_settings.tcl
OUTLINE_SETTINGS    := flow/compact_outline.tcl
VIEWS_DIR           := views/clear_guard

else ifeq ($(LEVEL),wide_sram)
# Release 1.8, the derivative with 256x128 SRAM macros, lays out release
# 1.7's function anew in release 1.4's slot: the fifth patch goes onto the
# error_clear level's four, into a copy and a synthesis of the level's own,
# with 4 buffer macros a page and 2 length table macros, and the layout has
# its own floorplan, clock tree, chain order, repair stages and spare cells.
ECO_NAME            := wide_sram
ECO_PATCHES         := eco/last_error.patch eco/drain_priority.patch eco/clock_gating.patch \
                       eco/error_clear.patch eco/wide_sram.patch
ECO_RTL_ADDED       := gcr_sram_256x128.sv
ECO_RTL_REMOVED     := gcr_sram_256x64.sv
LAYOUT_DIR          := build/wide_sram/layout
CHECK_DIR           := build/wide_sram/checks
HANDOFF_DIR         := build/handoff_wide_sram
HANDOFF_WORK        := build/handoff_wide_sram_work
FUNC_SDC            := constraints/gcr_packer_wide_sram_func.sdc
FLOW_SDC            := constraints/gcr_packer_wide_sram_flow.sdc
SHIFT_SDC           := constraints/gcr_packer_wide_sram_shift.sdc
LEVEL_SETTINGS      := flow/wide_sram_settings.tcl
OUTLINE_SETTINGS    := flow/wide_sram_outline.tcl
VIEWS_DIR           := views/wide_sram
SRAM_MACRO          := fakeram_256x128

else ifeq ($(LEVEL),wide_guard)
# Release 1.8.1 is the same guard of the LAST_ERROR clear as release 1.7.1,
# made in metal alone on release 1.8's routed database with its spare cells:
# the guard patch goes onto the wide_sram level's five.
ECO_NAME            := wide_guard
ECO_PATCHES         := eco/last_error.patch eco/drain_priority.patch eco/clock_gating.patch \
                       eco/error_clear.patch eco/wide_sram.patch eco/clear_guard.patch
ECO_RTL_ADDED       := gcr_sram_256x128.sv
ECO_RTL_REMOVED     := gcr_sram_256x64.sv
ECO_START_DIR       := build/wide_sram/layout
SPARE_TABLE         := eco/wide_guard_spares.txt
SPARE_START_REPORT  := build/wide_sram/checks/spares/spares.rpt
SPARE_NET_PREFIX    := cg_
SPARE_MAP_OPTIONS   := --all-links
LAYOUT_DIR          := build/wide_guard/layout
CHECK_DIR           := build/wide_guard/checks
HANDOFF_DIR         := build/handoff_wide_guard
HANDOFF_WORK        := build/handoff_wide_guard_work
HANDOFF_START_LEF   := views/wide_sram/gcr_packer.lef
FUNC_SDC            := constraints/gcr_packer_wide_sram_func.sdc
FLOW_SDC            := constraints/gcr_packer_wide_sram_flow.sdc
SHIFT_SDC           := constraints/gcr_packer_wide_sram_shift.sdc
LEVEL_SETTINGS      := flow/wide_sram_settings.tcl
OUTLINE_SETTINGS    := flow/wide_sram_outline.tcl
VIEWS_DIR           := views/wide_guard
SRAM_MACRO          := fakeram_256x128

else
$(error LEVEL is base, last_error, drain, recovery, 1200mhz, compact, error_clear, clear_guard, wide_sram or wide_guard, not $(LEVEL))
endif

# Levels with the 256x128 macros
WIDE_MACROS         := $(filter wide_sram wide_guard,$(LEVEL))

# The functional, shift and flow SDCs of the level's grade
FUNC_SDC            ?= constraints/gcr_packer_func.sdc
FLOW_SDC            ?= constraints/gcr_packer_flow.sdc
SHIFT_SDC           ?= constraints/gcr_packer_shift.sdc

include scripts/eco_source.mk

ifneq ($(filter last_error drain,$(LEVEL)),)
LAYOUT_DIR          := $(ECO_DIR)/layout
CHECK_DIR           := $(ECO_DIR)/checks
endif
ifneq ($(LEVEL),base)
CHECK_RTL           := $(ECO_RTL_FILES)
CHECK_TB_DIR        := $(ECO_SRC_DIR)/tb
endif

# The equivalence check proves the placed netlist, the last one of the flow
# that runs on every landing.
EQUIV_NETLIST  ?= $(LAYOUT_DIR)/7_place.v

ifneq ($(filter recovery 1200mhz compact error_clear clear_guard wide_sram wide_guard,$(LEVEL)),)
EQUIV_RTL       = $(ECO_RTL_FILES)
EQUIV_SYNTH     = $(ECO_SYNTH_NETLIST)
endif

include tools/tools.mk

.DEFAULT_GOAL := place

# ------------------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------------------
ifneq ($(filter recovery 1200mhz compact wide_sram,$(LEVEL)),)
LAYOUT_NETLIST ?= $(ECO_SYNTH_NETLIST)
endif
ifneq ($(filter 1200mhz compact error_clear clear_guard wide_sram wide_guard,$(LEVEL)),)
LAYOUT_SDC     ?= $(ECO_SYNTH_SDC)
endif
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(SYNTH_SDC)
LAYOUT_THREADS ?= $(TOOL_THREADS)
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
OPENROAD       ?= openroad
PYTHON         ?= python3

LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
              NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC)
ifdef OUTLINE_SETTINGS
LAYOUT_ENV += OUTLINE_SETTINGS=$(OUTLINE_SETTINGS)
endif
FLOW_COMMON := flow/settings.tcl flow/read_libraries.tcl $(OUTLINE_SETTINGS)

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

# Releases 1.0, 1.4, 1.5, 1.6 and 1.8 share the stages up to the scan
# stitching, but release 1.8 places its own macros. The compact and wide_sram
# levels place their spare cells before the rest.
ifneq ($(filter compact wide_sram,$(LEVEL)),)
PLACE_START := $(LAYOUT_DIR)/6_spares.odb
$(eval $(call layout_stage,6_spares,flow/spares.tcl,$(LAYOUT_DIR)/6_tracks.odb))
else
PLACE_START := $(LAYOUT_DIR)/6_tracks.odb
endif

ifeq ($(LEVEL),wide_sram)
MACRO_SCRIPT := flow/wide_sram_macros.tcl
else
MACRO_SCRIPT := flow/macros.tcl
endif

ifneq ($(filter base recovery 1200mhz compact wide_sram,$(LEVEL)),)
$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,flow/read_constraints.tcl $(OUTLINE_SETTINGS) $(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(eval $(call layout_stage,2_scan,flow/scan_swap.tcl,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,$(MACRO_SCRIPT),$(LAYOUT_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_pins,flow/pins.tcl,$(LAYOUT_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/4_pins.odb))
$(eval $(call layout_stage,6_tracks,flow/tracks.tcl,$(LAYOUT_DIR)/5_pdn.odb))
$(eval $(call layout_stage,7_place,flow/place.tcl,flow/read_constraints.tcl $(PLACE_START) $(LAYOUT_SDC)))
$(eval $(call layout_stage,8_1_stitch,flow/stitch.tcl,flow/padding.tcl flow/read_constraints.tcl $(LAYOUT_DIR)/7_place.odb $(LAYOUT_SDC)))
endif

ifeq ($(LEVEL),base)
$(eval $(call layout_stage,8_2_cts,flow/cts.tcl,tools/hooks/trunk_layers.tcl flow/padding.tcl flow/timing_report.tcl flow/repair_bounds.tcl flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_DIR)/8_1_stitch.odb $(LAYOUT_SDC)))
$(eval $(call layout_stage,8_3_route,flow/route.tcl,flow/padding.tcl flow/timing_report.tcl flow/repair_bounds.tcl flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_DIR)/8_2_cts.odb $(LAYOUT_SDC)))
$(eval $(call layout_stage,8_4_eco,flow/eco.tcl,flow/padding.tcl flow/timing_report.tcl flow/repair_bounds.tcl flow/read_corners.tcl flow/read_constraints.tcl $(LAYOUT_DIR)/8_3_route.odb $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_SDC)))
$(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/8_1_stitch.odb
endif

ifneq ($(filter base recovery 1200mhz compact wide_sram,$(LEVEL)),)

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
$(LAYOUT_DIR)/8_1_stitch.v $(LAYOUT_DIR)/8_1_stitch.def: $(LAYOUT_DIR)/8_1_stitch.odb

# The routing stage writes the final files, and the ECO stage writes them
# again from its own result, so they follow the ECO stage.
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/8_4_eco.odb
endif

# The spare cells of the compact level, of its metal-only ECO and of the
# wide_sram level, which the scan check leaves off the chains until they are
# used
ifneq ($(filter compact error_clear clear_guard wide_sram wide_guard,$(LEVEL)),)
SPARE_PREFIX := spare_
include scripts/spares.mk

checks: check-spares
endif

ifeq ($(LEVEL),compact)
test-checks: test-check-spares
endif

ifneq ($(filter recovery 1200mhz compact wide_sram,$(LEVEL)),)
include scripts/recovery.mk
else ifneq ($(filter error_clear clear_guard wide_guard,$(LEVEL)),)
include scripts/spare_eco.mk
else ifneq ($(LEVEL),base)
include scripts/eco.mk

layout: eco-layout
endif

# The spares in use at the clear_guard level are release 1.7's and its own.
ifeq ($(LEVEL),clear_guard)
SPARE_REPORT_USED := $(LAYOUT_DIR)/spares_used.txt

$(SPARE_REPORT_USED): $(SPARE_START_USED) $(SPARE_USED)
	cat $^ > $@

layout: $(SPARE_REPORT_USED)
endif

.PHONY: floorplan place route eco layout-times check-floorplan check-floorplan-final test-check-floorplan

floorplan: $(LAYOUT_DIR)/6_tracks.odb

place: $(LAYOUT_DIR)/7_place.odb $(LAYOUT_DIR)/reports/7_place.png

route: $(LAYOUT_DIR)/8_3_route.odb $(LAYOUT_DIR)/scan_chains.txt

eco: $(LAYOUT_DIR)/8_4_eco.odb

layout-times:
	@cat $(wildcard $(LAYOUT_DIR)/logs/*.time)

# ------------------------------------------------------------------------------
# GDS and picture of the routed design
# ------------------------------------------------------------------------------
KLAYOUT   ?= klayout
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/$(if $(WIDE_MACROS),fakeram_256x128,fakeram_256x64).lef \
             $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The platform has no layout of the fakeram macros, so they stay empty cells
# in the GDS, which sign-off takes as their LEF pins.
GDS_EMPTY := fakeram.*

$(LAYOUT_DIR)/final.gds.inputs: tools_always $(LAYOUT_DIR)/final.def
	$(call content_stamp,$@,$(KLAYOUT) -v,flow/def2gds.py $(LAYOUT_DIR)/final.def $(CELL_GDS) $(GDS_LEFS) $(PLATFORM_DIR)/KLayout/asap7.lyt)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.gds.inputs
	@echo "layout: GDS of the routed design"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/def2gds.py \
	    -rd def_file=$(LAYOUT_DIR)/final.def -rd out=$@ -rd top=gcr_packer \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lyt_copy=$(LAYOUT_DIR)/gds/asap7.lyt \
	    -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd empty="$(GDS_EMPTY)" \
	    > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; rm -f $@; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/gds.time

$(LAYOUT_DIR)/reports/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	@echo "layout: picture of the routed design"
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) DEF=$(LAYOUT_DIR)/final.def IMAGE=$@ \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	    > $(LAYOUT_DIR)/logs/picture_final.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/picture_final.log; exit 1; }

# The README pictures, coloured by unit and macro group from the routed DEF.
# The 1.2 GHz grade and the compact outline have their own.
ifeq ($(LEVEL),1200mhz)
PICTURE_NAME := gcr_packer_1200mhz_layout
else ifeq ($(LEVEL),compact)
PICTURE_NAME := gcr_packer_compact_layout
else ifeq ($(LEVEL),error_clear)
PICTURE_NAME := gcr_packer_error_clear_layout
PICTURE_USED  = $(SPARE_USED)
else ifeq ($(LEVEL),clear_guard)
PICTURE_NAME := gcr_packer_clear_guard_layout
PICTURE_USED  = $(SPARE_REPORT_USED)
else ifeq ($(LEVEL),wide_sram)
PICTURE_NAME := gcr_packer_wide_sram_layout
else ifeq ($(LEVEL),wide_guard)
PICTURE_NAME := gcr_packer_wide_guard_layout
PICTURE_USED  = $(SPARE_USED)
else
PICTURE_NAME := gcr_packer_layout
endif
PICTURES := doc/images/$(PICTURE_NAME).png doc/images/$(PICTURE_NAME)_large.png

doc/images/$(PICTURE_NAME).png:       PICTURE_PIXELS := 700
doc/images/$(PICTURE_NAME)_large.png: PICTURE_PIXELS := 1600

$(PICTURES): $(LAYOUT_DIR)/final.def flow/picture_units.py
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	@echo "layout: picture $(@F)"
	@$(KLAYOUT) -zz -r flow/picture_units.py \
	    -rd def_file=$(LAYOUT_DIR)/final.def -rd platform=$(PLATFORM_DIR) \
	    -rd image=$@ -rd pixels=$(PICTURE_PIXELS) $(if $(PICTURE_USED),-rd used=$(PICTURE_USED)) \
	    > $(LAYOUT_DIR)/logs/picture_$(PICTURE_PIXELS).log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/picture_$(PICTURE_PIXELS).log; exit 1; }

# Static drop estimate of the routed grid, one supply net a session
$(LAYOUT_DIR)/reports/ir_%.rpt: $(LAYOUT_DIR)/final.def flow/ir_report.tcl
	@echo "layout: drop estimate of $*"
	@$(LAYOUT_ENV) IR_NETS=$* $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/ir_report.tcl \
	    > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@grep -E 'Worstcase IR drop|Percentage drop' $@.log > $@

.PHONY: gds layout signoff-run picture ir-report

ir-report: $(LAYOUT_DIR)/reports/ir_VDD.rpt $(LAYOUT_DIR)/reports/ir_VSS.rpt
	@cat $^

picture: $(PICTURES)

gds: $(LAYOUT_DIR)/final.gds

layout: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/reports/final.png $(LAYOUT_DIR)/scan_chains.txt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The configuration reads build/layout, so this target serves the default
# LAYOUT_DIR alone.
SIGNOFF ?= signoff

signoff-run: layout
	$(SIGNOFF) run signoff/gcr_packer.toml

# Every level from the RTL to the GDS and the hand-off views, then the
# sign-off command and the own checks on each, the newest releases (1.8.1 and
# 1.7.1) first. Everything runs to its end,
# and any failure fails the target. The skew check reads the parasitics that
# the level's sign-off run extracted. SIGNOFF_ARGS passes --record or
# --release.
.PHONY: signoff

signoff:
	@$(MAKE) --no-print-directory LEVEL=base layout handoff-level
	@$(MAKE) --no-print-directory LEVEL=last_error eco-synth layout handoff-level
	@$(MAKE) --no-print-directory LEVEL=drain eco-synth layout handoff-level
	@$(MAKE) --no-print-directory LEVEL=recovery eco-synth layout handoff-level
	@$(MAKE) --no-print-directory LEVEL=1200mhz eco-synth layout handoff-level
	@$(MAKE) --no-print-directory LEVEL=compact eco-synth layout handoff-level spare-report
	@$(MAKE) --no-print-directory LEVEL=error_clear eco-synth layout handoff-level spare-report
	@$(MAKE) --no-print-directory LEVEL=clear_guard eco-synth layout handoff-level
	@$(MAKE) --no-print-directory LEVEL=wide_sram eco-synth layout handoff-level spare-report
	@$(MAKE) --no-print-directory LEVEL=wide_guard eco-synth layout handoff-level
	@status=0; \
	$(SIGNOFF) run signoff/gcr_packer_wide_guard.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=wide_guard checks \
	    CHECK_SPEF=build/signoff/gcr_packer_wide_guard/parasitics/SS.spef || status=1; \
	$(SIGNOFF) run signoff/gcr_packer_clear_guard.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=clear_guard checks \
	    CHECK_SPEF=build/signoff/gcr_packer_clear_guard/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory check-guard-views || status=1; \
	$(SIGNOFF) run signoff/gcr_packer_wide_sram.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=wide_sram checks \
	    CHECK_SPEF=build/signoff/gcr_packer_wide_sram/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory check-wide-views || status=1; \
	$(SIGNOFF) run signoff/gcr_packer.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=base checks \
	    CHECK_SPEF=build/signoff/gcr_packer/parasitics/SS.spef || status=1; \
	$(SIGNOFF) run signoff/gcr_packer_last_error.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=last_error checks \
	    CHECK_SPEF=build/signoff/gcr_packer_last_error/parasitics/SS.spef || status=1; \
	$(SIGNOFF) run signoff/gcr_packer_drain.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=drain checks \
	    CHECK_SPEF=build/signoff/gcr_packer_drain/parasitics/SS.spef || status=1; \
	$(SIGNOFF) run signoff/gcr_packer_recovery.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=recovery checks \
	    CHECK_SPEF=build/signoff/gcr_packer_recovery/parasitics/SS.spef || status=1; \
	$(SIGNOFF) run signoff/gcr_packer_1200mhz.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=1200mhz checks \
	    CHECK_SPEF=build/signoff/gcr_packer_1200mhz/parasitics/SS.spef || status=1; \
	$(SIGNOFF) run signoff/gcr_packer_compact.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=compact checks \
	    CHECK_SPEF=build/signoff/gcr_packer_compact/parasitics/SS.spef || status=1; \
	$(SIGNOFF) run signoff/gcr_packer_error_clear.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k LEVEL=error_clear checks \
	    CHECK_SPEF=build/signoff/gcr_packer_error_clear/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory check-release-views || status=1; \
	$(MAKE) --no-print-directory check-grade-views || status=1; \
	$(MAKE) --no-print-directory check-eco-views || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Timing by path class
# ------------------------------------------------------------------------------
# The endpoint slacks of a sign-off run on this level's grade, grouped by path
# class, with the make-up of each class's worst path. CLASS_RUN is the run's
# folder and CLASS_DB the routed database that it judged; release 1.4's
# layout timed at the 1.2 GHz grade (run T1) is
#   signoff run signoff/gcr_packer_1200mhz.toml -D layout=build/recovery/layout \
#       --only timing --out build/probe_r11
#   make LEVEL=1200mhz timing-classes CLASS_RUN=build/probe_r11 \
#       CLASS_DB=build/recovery/layout/final.odb
CLASS_RUN  ?= build/signoff/gcr_packer_$(LEVEL)
CLASS_DB   ?= $(LAYOUT_DIR)/final.odb
CLASS_WORK ?= $(CLASS_RUN)_classes

.PHONY: timing-classes

timing-classes:
	@mkdir -p $(CLASS_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) $(PYTHON) scripts/timing_classes.py $(CLASS_RUN) \
	    --db $(CLASS_DB) --sdc $(FUNC_SDC) --router "$(PNR)" --work $(CLASS_WORK) > $(CLASS_WORK)/summary.txt; \
	    status=$$?; cat $(CLASS_WORK)/summary.txt; exit $$status

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py \
    --settings flow/settings.tcl $(if $(OUTLINE_SETTINGS),--settings $(OUTLINE_SETTINGS)) --platform $(PLATFORM_DIR)

check-floorplan: $(LAYOUT_DIR)/7_place.odb
	$(CHECK_FLOORPLAN) $(LAYOUT_DIR)/7_place.def

# The same targets on the final layout of either level, but utilization
check-floorplan-final:
	$(CHECK_FLOORPLAN) --routed $(LAYOUT_DIR)/final.def

test-check-floorplan: $(LAYOUT_DIR)/7_place.odb
	$(PYTHON) tests/floorplan/broken_layouts.py $(LAYOUT_DIR)/7_place.def $(LAYOUT_DIR)/tests

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
.PHONY: clean clean-layout

clean-layout:
	rm -rf $(LAYOUT_DIR)/[0-9]_* $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/tests
	rm -rf $(LAYOUT_DIR)/final.* $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/gds

clean: clean-layout
	rm -rf $(SYNTH_DIR) build/equiv

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh

include scripts/checks.mk
include scripts/handoff.mk
include scripts/timing_views.mk

ifeq ($(LEVEL),wide_sram)
include scripts/wide_sram.mk
endif

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, LEF abstract, netlist, SPEF, pin order, SDC and Liberty of a level's
# final layout. The release's views are those of the recovery level, in
# build/handoff/, and make views renews their committed copies in views/,
# which sign-off proves equal to a fresh build. The views of releases 1.0,
# 1.1 and 1.2 go to build/handoff_1.0/, build/handoff_1.1/ and
# build/handoff_1.2/.
.PHONY: handoff views handoff-level views-level last-error drain recovery

handoff-level: $(HANDOFF_VIEWS)

views-level: views-physical views-timing

ifeq ($(LEVEL),base)
last-error: layout
	@$(MAKE) --no-print-directory LEVEL=last_error eco-synth layout

drain: last-error
	@$(MAKE) --no-print-directory LEVEL=drain eco-synth layout

recovery: drain
	@$(MAKE) --no-print-directory LEVEL=recovery eco-synth layout

handoff views: recovery
	@$(MAKE) --no-print-directory LEVEL=recovery $@-level
else
handoff: handoff-level

views: views-level
endif

checks: check-floorplan-final check-lef check-pin-order check-timing-model

test-checks: test-check-lef test-check-pin-order test-check-timing-model test-check-release-views \
             test-check-cone-proofs

# The ECO's cone proofs on small netlists: a restructured cone, a planted
# difference and every failure of the prover
.PHONY: test-check-cone-proofs

test-check-cone-proofs:
	$(PYTHON) tests/checks/test_cone_proofs.py --platform $(PLATFORM_DIR) --work $(CHECK_DIR)/tests/cone_proofs

# The handed-off release keeps release 1.0's LEF pins and pin order, and its
# SDCs differ only in the insertion delays.
RELEASE_1_0_VIEWS := build/handoff_1.0
RELEASE_VIEWS     := build/handoff

.PHONY: check-release-views test-check-release-views

check-release-views:
	$(PYTHON) scripts/compare_release_views.py $(RELEASE_1_0_VIEWS) $(RELEASE_VIEWS)

# The 1.2 GHz grade keeps release 1.4's LEF pins and pin order, and its SDCs
# differ only in the insertion delays and the functional SDC's grade lines.
GRADE_VIEWS := build/handoff_1200mhz

.PHONY: check-grade-views

check-grade-views:
	$(PYTHON) scripts/compare_release_views.py $(RELEASE_VIEWS) $(GRADE_VIEWS) --grade

# Release 1.7, a metal-only change, keeps release 1.6's LEF, pins and pin
# order, and its SDCs differ only in the insertion delays.
ECO_START_VIEWS := build/handoff_compact
ECO_VIEWS       := build/handoff_error_clear

.PHONY: check-eco-views

check-eco-views:
	$(PYTHON) scripts/compare_release_views.py $(ECO_START_VIEWS) $(ECO_VIEWS)
	cmp $(ECO_START_VIEWS)/gcr_packer.lef $(ECO_VIEWS)/gcr_packer.lef

# Release 1.8, the 256x128 macro derivative in release 1.4's slot, keeps
# release 1.4's LEF pins and pin order, and its SDCs differ only in the
# insertion delays, the source and title and the macro derates.
WIDE_VIEWS := build/handoff_wide_sram

.PHONY: check-wide-views

check-wide-views:
	$(PYTHON) scripts/compare_release_views.py $(RELEASE_VIEWS) $(WIDE_VIEWS) --macros

# Releases 1.7.1 and 1.8.1, metal-only changes, keep the LEF, pins and pin
# order of the releases that they mend, and their SDCs differ only in the
# insertion delays.
GUARD_PAIRS := build/handoff_error_clear:build/handoff_clear_guard build/handoff_wide_sram:build/handoff_wide_guard

.PHONY: check-guard-views

check-guard-views:
	@status=0; for pair in $(GUARD_PAIRS); do \
	    start=$${pair%%:*}; views=$${pair##*:}; \
	    $(PYTHON) scripts/compare_release_views.py $$start $$views || status=1; \
	    cmp $$start/gcr_packer.lef $$views/gcr_packer.lef || status=1; \
	done; exit $$status

test-check-release-views:
	$(PYTHON) tests/checks/test_release_views.py $(VIEWS_DIR) --work $(CHECK_DIR)/tests/release_views
