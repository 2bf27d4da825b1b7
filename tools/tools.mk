# ------------------------------------------------------------------------------
# tools.mk: tool commands, synthesis and equivalence rules
# ------------------------------------------------------------------------------

SYNTH        := gatesyn
PNR          := laypnr
SIM          := poppy
EQUIV        := eqcheck
TOOL_THREADS := 4
export TOOL_THREADS

# The level's buffer and table macro, which synthesis and equivalence read
SRAM_MACRO ?= fakeram_256x64
export SRAM_MACRO

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the tool version and the SHA-256 of every input, and is
# rewritten only when that text changes, so its date moves only with content.
# $(call content_stamp,STAMP,VERSION COMMAND,FILES)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ $(2); sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: tools_always
tools_always:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/gcr_packer.v
SYNTH_SDC     := $(SYNTH_DIR)/gcr_packer.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_DIR)/synth.inputs: tools_always
	$(call content_stamp,$@,$(SYNTH) --version,tools/synth.tcl $(RTL_FILES) $(SDC_FILES) /opt/signoff/sdc.tcl)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@echo "synthesis: $(SYNTH) tools/synth.tcl, log in $(SYNTH_DIR)/synth.log"
	@FUNC_SDC=constraints/gcr_packer_func.sdc $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log || true

# The patched copy of the ECO, with the same script
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/gcr_packer.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/synth.inputs: tools_always $(ECO_RTL_FILES)
	$(call content_stamp,$@,echo $(FUNC_SDC) $(SRAM_MACRO); $(SYNTH) --version,tools/synth.tcl $(ECO_RTL_FILES) $(SDC_FILES) /opt/signoff/sdc.tcl)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.inputs
	@echo "synthesis: $(SYNTH) tools/synth.tcl on $(ECO_SRC_DIR), log in $(ECO_SYNTH_DIR)/synth.log"
	@FUNC_SDC=$(FUNC_SDC) $(SYNTH) tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E 'FLOW-04[0-6]|PROOF-001' $(ECO_SYNTH_DIR)/synth.log || true

# The flow's SDC with the shared files written in place, because the layout
# flow reads a copy of it from another folder. A level of another grade
# writes its own flow SDC beside its synthesis.
ECO_SYNTH_SDC := $(ECO_SYNTH_DIR)/gcr_packer.sdc
FLOW_SDC      ?= constraints/gcr_packer_flow.sdc

$(SYNTH_SDC): FLOW_SDC_SOURCE := constraints/gcr_packer_flow.sdc
$(ECO_SYNTH_SDC): FLOW_SDC_SOURCE := $(FLOW_SDC)

$(SYNTH_SDC) $(ECO_SYNTH_SDC): tools_always
	@mkdir -p $(@D)
	@awk '/^source \[file join \[file dirname \[info script\]\] / { \
	          file = "constraints/" substr($$NF, 1, length($$NF) - 1); \
	          while ((getline line < file) > 0) print line; close(file); next } \
	      { print }' $(FLOW_SDC_SOURCE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# A failed result file is removed, so that the next call runs the check again.
# A level that lays out a patched copy proves it against that copy's RTL,
# with the hints of its own synthesis.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= build/equiv
EQUIV_RTL     ?= $(RTL_FILES)
EQUIV_SYNTH   ?= $(SYNTH_NETLIST)

.PHONY: equiv
equiv: $(EQUIV_DIR)/result.txt

$(EQUIV_DIR)/equiv.inputs: tools_always
	$(call content_stamp,$@,$(EQUIV) --version,tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_RTL))

$(EQUIV_DIR)/result.txt: $(EQUIV_DIR)/equiv.inputs $(EQUIV_SYNTH)
	tools/equiv.sh $(EQUIV_NETLIST) $(dir $(EQUIV_SYNTH))stages $(EQUIV_DIR) $(EQUIV_RTL) || { rm -f $@; exit 1; }
