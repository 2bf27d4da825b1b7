# ------------------------------------------------------------------------------
# checks.mk: project checks beyond sign-off and their tests
# ------------------------------------------------------------------------------

LAYOUT_DIR     ?= build/layout
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PYTHON         ?= python3
OPENROAD       ?= openroad
YOSYS          ?= yosys
TOOL_THREADS   ?= 4

CHECK_DIR      ?= build/checks
CHECK_DEF      ?= $(LAYOUT_DIR)/final.def
CHECK_NETLIST  ?= $(LAYOUT_DIR)/final.v
CHECK_CHAINS   ?= $(LAYOUT_DIR)/scan_chains.txt
CHECK_SPEF     ?= $(wildcard $(LAYOUT_DIR)/final.spef)
CHECK_RTL      ?= $(RTL_FILES)
CHECK_TB_DIR   ?= tb

FUNC_SDC       ?= constraints/gcr_packer_func.sdc
CHECK_MODES    := --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC)
CHECK_SIM      := tools/sim_run.sh $(SIM)
ifneq ($(WIDE_MACROS),)
SIM_MODELS     := sim/ICGx1_ASAP7_75t_R.v sim/ICG_ASAP7_75t.v $(ECO_SRC_DIR)/sim/fakeram_256x128.v sim/fakeram7_128x64.v
else
SIM_MODELS     := sim/ICGx1_ASAP7_75t_R.v sim/ICG_ASAP7_75t.v sim/fakeram_256x64.v sim/fakeram7_128x64.v
endif
CELL_MODELS    := $(CHECK_DIR)/cells/asap7_cells.v
FIXTURE_DIR    := $(CHECK_DIR)/fixture

.PHONY: check-skew check-slvt check-rules check-scan check-xstate checks
.PHONY: test-checks test-check-skew test-check-slvt test-check-rules test-check-scan test-check-xstate

# ------------------------------------------------------------------------------
# Checks of the layout
# ------------------------------------------------------------------------------
# The layout files are no prerequisites: a missing one fails the check with
# its name, instead of stopping make.

check-skew:
	$(PYTHON) scripts/check_skew.py $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) $(CHECK_MODES) \
	    --platform $(PLATFORM_DIR) --openroad $(OPENROAD) --jobs $(TOOL_THREADS) --work $(CHECK_DIR)/skew

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(CHECK_DEF) --platform $(PLATFORM_DIR)

check-rules:
	$(PYTHON) scripts/check_rules.py $(CHECK_DEF) --platform $(PLATFORM_DIR) --settings flow/settings.tcl \
	    --report $(CHECK_DIR)/rules/rules.rpt

check-scan: $(CELL_MODELS)
	$(PYTHON) scripts/check_scan.py $(CHECK_NETLIST) --chain-file $(CHECK_CHAINS) --platform $(PLATFORM_DIR) \
	    --cells $(CELL_MODELS) $(addprefix --model ,$(SIM_MODELS)) --simulator "$(CHECK_SIM)" \
	    $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX)) --work $(CHECK_DIR)/scan

check-xstate:
	$(PYTHON) scripts/check_xstate.py $(CHECK_RTL) $(SIM_MODELS) --bench $(CHECK_TB_DIR)/gcr_reset_xcheck_tb.sv \
	    --simulator "$(CHECK_SIM)" --work $(CHECK_DIR)/xstate

checks: check-skew check-slvt check-rules check-scan check-xstate

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Functional models of the kit's cells from the SS Liberty files. Clock gates
# are left out, since read_liberty can't model them, and come from sim/.
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

$(CELL_MODELS): $(CELL_LIBERTY)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Fixture for the failure tests
# ------------------------------------------------------------------------------
# A netlist of 96 flops, a clock gate and one macro of each kind, with the
# block's ports, so that the mode SDCs apply. It is placed, given clock trees
# and routed by the router in a few seconds.
$(FIXTURE_DIR)/fixture.v: tests/checks/make_fixture.py rtl/gcr_packer.sv
	$(PYTHON) tests/checks/make_fixture.py --rtl rtl/gcr_packer.sv --out $@

$(FIXTURE_DIR)/fixture_routed.def: $(FIXTURE_DIR)/fixture.v tests/checks/fixture_layout.tcl flow/settings.tcl
	@echo "layout: check fixture, log in $(FIXTURE_DIR)/layout.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(FIXTURE_DIR) FIXTURE_DIR=$(FIXTURE_DIR) \
	    FIXTURE_NETLIST=$(FIXTURE_DIR)/fixture.v FIXTURE_SDC=constraints/gcr_packer_func.sdc \
	    $(PNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit tests/checks/fixture_layout.tcl \
	    > $(FIXTURE_DIR)/layout.log 2>&1 || { tail -n 20 $(FIXTURE_DIR)/layout.log; rm -f $@; exit 1; }

$(FIXTURE_DIR)/fixture_routed.spef: $(FIXTURE_DIR)/fixture_routed.def

# ------------------------------------------------------------------------------
# Failure tests
# ------------------------------------------------------------------------------
# Each check runs on a good input, which it must pass, and on broken copies,
# each of which it must fail with the message the test names.
test-checks: test-check-skew test-check-slvt test-check-rules test-check-scan test-check-xstate

test-check-skew: $(FIXTURE_DIR)/fixture_routed.def
	$(PYTHON) tests/checks/test_skew.py $(FIXTURE_DIR)/fixture_routed.def $(FIXTURE_DIR)/fixture_routed.spef \
	    --platform $(PLATFORM_DIR) --openroad $(OPENROAD) --work $(CHECK_DIR)/tests/skew

test-check-slvt: $(FIXTURE_DIR)/fixture_routed.def
	$(PYTHON) tests/checks/test_slvt.py $(FIXTURE_DIR)/fixture_routed.def --platform $(PLATFORM_DIR) \
	    --work $(CHECK_DIR)/tests/slvt

test-check-rules: $(FIXTURE_DIR)/fixture_routed.def
	$(PYTHON) tests/checks/test_rules.py $(FIXTURE_DIR)/fixture_routed.def --platform $(PLATFORM_DIR) \
	    --settings flow/settings.tcl --work $(CHECK_DIR)/tests/rules

test-check-scan: $(FIXTURE_DIR)/fixture.v $(CELL_MODELS)
	$(PYTHON) tests/checks/test_scan.py $(FIXTURE_DIR)/fixture.v --platform $(PLATFORM_DIR) \
	    --cells $(CELL_MODELS) $(addprefix --model ,$(SIM_MODELS)) --simulator "$(CHECK_SIM)" \
	    --work $(CHECK_DIR)/tests/scan

test-check-xstate:
	$(PYTHON) tests/checks/test_xstate.py $(RTL_FILES) $(SIM_MODELS) --bench tb/gcr_reset_xcheck_tb.sv \
	    --simulator "$(CHECK_SIM)" --work $(CHECK_DIR)/tests/xstate

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------
# The level's RTL runs the bench's workload with a full dump, and the report
# gives each macro's chip enable share, each clock gate's enable share and
# the register groups behind no gate. ACTIVITY_POWER names a sign-off power
# table of the same function, for the savings.
ACTIVITY_DIR       := $(CHECK_DIR)/activity
ACTIVITY_SYNTH_DIR := $(if $(filter base,$(LEVEL)),$(SYNTH_DIR),$(ECO_SYNTH_DIR))
ACTIVITY_MODEL     := $(if $(filter tb,$(CHECK_TB_DIR)),model,$(dir $(CHECK_TB_DIR))model)/gcr_model_pkg.sv
ACTIVITY_SOURCES   := $(CHECK_RTL) $(SIM_MODELS) $(ACTIVITY_MODEL) $(CHECK_TB_DIR)/gcr_packer_tb.sv
ACTIVITY_POWER     ?=

.PHONY: activity-report

$(ACTIVITY_DIR)/workload.vcd: $(ACTIVITY_SOURCES) tools/sim_dump.sh
	@mkdir -p $(@D)
	@printf '%s\n' $(ACTIVITY_SOURCES) > $(@D)/files.f
	@echo "activity: workload dump of $(CHECK_TB_DIR)/gcr_packer_tb.sv"
	@tools/sim_dump.sh $(SIM) $(@D)/files.f gcr_packer_tb $@ $(@D)/workload.log +test=workload +period_ns=0.937 \
	    || { tail -n 20 $(@D)/workload.log; rm -f $@; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/workload.log || { tail -n 5 $(@D)/workload.log; rm -f $@; exit 1; }

$(ACTIVITY_DIR)/activity.rst: $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_SYNTH_DIR)/gcr_packer.v scripts/activity_report.py $(ACTIVITY_POWER)
	$(PYTHON) scripts/activity_report.py $< $(ACTIVITY_SYNTH_DIR)/gcr_packer.v $(ACTIVITY_SYNTH_DIR)/registers.tsv \
	    $(if $(ACTIVITY_POWER),--instances $(ACTIVITY_POWER)) --title "Workload activity of the $(LEVEL) level" --out $@

activity-report: $(ACTIVITY_DIR)/activity.rst
	@cat $<
