# ------------------------------------------------------------------------------
# wide_sram.mk: directed pairs testbench and reach probe of release 1.8
# ------------------------------------------------------------------------------

PAIRS_FILES := tests/wide_sram/gcr_pairs.f
PAIRS_RUNS  := beat_columns pair_boundary page_end_rows page_split_pairs full_rate length_race \
               core_reset reg_reset
PAIRS_DIR   := $(CHECK_DIR)/pairs
PAIRS_LOGS  := $(foreach run,$(PAIRS_RUNS),$(PAIRS_DIR)/$(run).log)

.PHONY: pairs-bench reach-probe

# Each run of the pairs bench on the level's patched copy, which must end in
# BENCH PASS with no error.
pairs-bench: $(PAIRS_LOGS)
	@grep -h '^BENCH' $(PAIRS_LOGS)

$(PAIRS_DIR)/%.log: $(PAIRS_FILES) tests/wide_sram/gcr_pairs_tb.sv $(ECO_SRC_DIR)/patched tools/sim_run.sh
	@mkdir -p $(@D)
	@echo "pairs bench: run $*"
	@tools/sim_run.sh $(SIM) $(PAIRS_FILES) gcr_pairs_tb $@.new --timescale 1ns/1ps +test=$* \
	    && grep -q '^BENCH PASS' $@.new || { tail -n 5 $@.new; exit 1; }
	@mv $@.new $@

# The cases of the design review that each bench run reaches, counted by a
# probe beside the locked bench's twelve runs and the pairs bench's eight
REACH_DIR    := $(CHECK_DIR)/reach
LOCKED_FILES := $(CHECK_RTL) $(SIM_MODELS) $(ACTIVITY_MODEL) $(CHECK_TB_DIR)/gcr_packer_tb.sv
LOCKED_RUNS  := workload random_4k:1 random_16k:2 page_splits crc_errors length_errors backpressure flush \
                resets registers segments random_mixed:3

reach-probe: $(ECO_SRC_DIR)/patched
	@rm -rf $(REACH_DIR)
	@mkdir -p $(REACH_DIR)
	@printf '%s\n' $(LOCKED_FILES) tests/wide_sram/reach_probe.sv > $(REACH_DIR)/locked.f
	@for run in $(LOCKED_RUNS); do \
	    test=$${run%%:*}; seed=$${run#*:}; args="+test=$$test"; \
	    [ "$$seed" = "$$run" ] || args="$$args +seed=$$seed"; \
	    tools/sim_run.sh $(SIM) $(REACH_DIR)/locked.f gcr_packer_tb $(REACH_DIR)/locked_$$test.log \
	        --top gcr_reach_probe --timescale 1ns/1ps $$args || exit 1; \
	done
	@for run in $(PAIRS_RUNS); do \
	    tools/sim_run.sh $(SIM) $(PAIRS_FILES) gcr_pairs_tb $(REACH_DIR)/pairs_$$run.log \
	        tests/wide_sram/reach_probe.sv +define+PROBE_DUT=gcr_pairs_tb.dut --top gcr_reach_probe \
	        --timescale 1ns/1ps +test=$$run || exit 1; \
	done
	$(PYTHON) scripts/reach_summary.py $(REACH_DIR)/locked_*.log $(REACH_DIR)/pairs_*.log

# Mutant 108 of the sign-off draw against the patched copy in lock step,
# over the twelve runs of the locked bench and the eight of the pairs bench
MUTANT_DIR := $(CHECK_DIR)/mutant_108

.PHONY: lockstep-mutant

lockstep-mutant: $(ECO_SRC_DIR)/patched tests/wide_sram/mutant_108.patch
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)
	@cp -r $(ECO_SRC_DIR)/rtl $(MUTANT_DIR)/rtl
	@patch -p1 -s -d $(MUTANT_DIR) < tests/wide_sram/mutant_108.patch
	$(PYTHON) scripts/lockstep.py $(ECO_SRC_DIR)/rtl $(MUTANT_DIR)/rtl --models $(SIM_MODELS) \
	    --bench gcr_packer_tb $(ACTIVITY_MODEL),$(CHECK_TB_DIR)/gcr_packer_tb.sv \
	        "+test=workload;+test=random_4k +seed=1;+test=random_16k +seed=2;+test=page_splits;+test=crc_errors;+test=length_errors;+test=backpressure;+test=flush;+test=resets;+test=registers;+test=segments;+test=random_mixed +seed=3" \
	    --bench gcr_pairs_tb $(ACTIVITY_MODEL),tests/wide_sram/gcr_pairs_tb.sv \
	        "$(subst $(eval) ,;,$(addprefix +test=,$(PAIRS_RUNS)))" \
	    --simulator "tools/sim_run.sh $(SIM)" --work $(MUTANT_DIR)/lockstep
