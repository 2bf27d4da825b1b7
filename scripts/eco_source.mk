# ------------------------------------------------------------------------------
# eco_source.mk: patched copy of the sources for an ECO
# ------------------------------------------------------------------------------

ECO_DIR        ?= build/$(ECO_NAME)
ECO_SRC_DIR    := $(ECO_DIR)/src
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_RTL_FILES  := $(patsubst rtl/%,$(ECO_SRC_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_SRC_FILES  := $(addprefix $(ECO_SRC_DIR)/,$(ECO_BASE_FILES))

.PHONY: eco-source

eco-source: $(ECO_SRC_DIR)/patched

# The patches go in order onto a fresh copy of rtl/, model/ and tb/, and only
# files whose content changed are written into the copy, so that their dates
# follow their content.
$(ECO_SRC_DIR)/patched: $(ECO_PATCHES) $(ECO_BASE_FILES)
	@rm -rf $(ECO_DIR)/patching
	@mkdir -p $(ECO_DIR)/patching $(ECO_SRC_DIR)
	@cp -r rtl model tb $(ECO_DIR)/patching/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_DIR)/patching --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(ECO_DIR)/patching && find . -type f | sort | while read -r file; do \
	    mkdir -p "../src/$$(dirname "$$file")"; \
	    cmp -s "$$file" "../src/$$file" || cp "$$file" "../src/$$file"; \
	done
	@rm -rf $(ECO_DIR)/patching
	@echo "eco: $(ECO_PATCHES) applied to $(ECO_SRC_DIR)"
	@touch $@

$(ECO_SRC_FILES): $(ECO_SRC_DIR)/patched
