# ------------------------------------------------------------------------------
# spares.mk: spare cell report, check and failure test
# ------------------------------------------------------------------------------

SPARE_DIR        := $(CHECK_DIR)/spares
SPARE_REPORT     := $(SPARE_DIR)/spares.rpt
SPARE_CHECK_DEF  ?= $(LAYOUT_DIR)/final.def
SPARE_TEST_DEF   ?= $(LAYOUT_DIR)/final.def
SPARE_REPORT_USED ?= $(SPARE_USED)

.PHONY: spare-report check-spares test-check-spares

# ------------------------------------------------------------------------------
# Report and check
# ------------------------------------------------------------------------------
# The report is written and printed even when a check fails, since a
# metal-only change starts from it, and the target then fails with the check.
spare-report:
	@mkdir -p $(SPARE_DIR)
	@$(PYTHON) scripts/check_spares.py $(LAYOUT_DIR)/final.def --platform $(PLATFORM_DIR) \
	    $(if $(SPARE_REPORT_USED),--used $(SPARE_REPORT_USED)) --report $(SPARE_REPORT) > $(SPARE_DIR)/spare_report.log; status=$$?; \
	    if [ -f $(SPARE_REPORT) ]; then cat $(SPARE_REPORT); fi; cat $(SPARE_DIR)/spare_report.log; exit $$status

check-spares:
	$(PYTHON) scripts/check_spares.py $(SPARE_CHECK_DEF) --platform $(PLATFORM_DIR) \
	    $(if $(SPARE_REPORT_USED),--used $(SPARE_REPORT_USED)) --report $(SPARE_REPORT)

# ------------------------------------------------------------------------------
# Failure test
# ------------------------------------------------------------------------------
# The layout must hold spare cells, so this runs at the compact level.
test-check-spares:
	$(PYTHON) tests/checks/test_spares.py $(SPARE_TEST_DEF) --platform $(PLATFORM_DIR) \
	    --work $(CHECK_DIR)/tests/spares
