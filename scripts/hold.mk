# ------------------------------------------------------------------------------
# hold.mk: hold buffer report and check of a routed layout
# ------------------------------------------------------------------------------

# The release's target on the hold report's count
HOLD_BUFFER_LIMIT := 2000
HOLD_REPORT       := $(CHECK_DIR)/hold/hold_report.rpt

.PHONY: hold-report check-hold-buffers test-check-hold-buffers

$(HOLD_REPORT): $(LAYOUT_DIR)/final.odb flow/hold_report.tcl
	@mkdir -p $(@D)
	@echo "layout: hold buffers by endpoint class"
	@$(LAYOUT_ENV) HOLD_REPORT=$@ $(PNR) -no_init -threads $(LAYOUT_THREADS) -exit flow/hold_report.tcl \
	    > $(@D)/hold_report.log 2>&1 || { tail -n 20 $(@D)/hold_report.log; rm -f $@; exit 1; }

hold-report: $(HOLD_REPORT)
	@cat $<

check-hold-buffers: $(HOLD_REPORT)
	$(PYTHON) scripts/check_hold_buffers.py $(HOLD_REPORT) --limit $(HOLD_BUFFER_LIMIT)

test-check-hold-buffers: $(HOLD_REPORT)
	$(PYTHON) tests/checks/test_hold_buffers.py $(HOLD_REPORT) --work $(CHECK_DIR)/tests/hold_buffers

checks: check-hold-buffers

test-checks: test-check-hold-buffers
