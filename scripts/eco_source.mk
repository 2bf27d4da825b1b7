# ------------------------------------------------------------------------------
# eco_source.mk: patched copy of the sources for an ECO
# ------------------------------------------------------------------------------

ECO_DIR        ?= build/$(ECO_NAME)
ECO_SRC_DIR    := $(ECO_DIR)/src
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv sim/*.v))
# A level whose patches add or remove RTL files names them (file names in
# rtl/), so that its synthesis reads the copy's own set.
ECO_RTL_ADDED   ?=
ECO_RTL_REMOVED ?=
ECO_RTL_FILES  := $(patsubst rtl/%,$(ECO_SRC_DIR)/rtl/%,$(sort \
                    $(filter-out $(addprefix rtl/,$(ECO_RTL_REMOVED)),$(wildcard rtl/*.sv)) \
                    $(addprefix rtl/,$(ECO_RTL_ADDED))))
ECO_SRC_FILES  := $(addprefix $(ECO_SRC_DIR)/,$(ECO_BASE_FILES))

.PHONY: eco-source

eco-source: $(ECO_SRC_DIR)/patched

# The patches go in order onto a fresh copy of rtl/, model/, tb/ and sim/,
# and only files whose content changed are written into the copy, so that
# their dates follow their content. A file that the patches delete leaves the
# copy too.
# The list of patches is kept in a file whose date changes only with its
# content, so that a level that gains or loses a patch is patched again.
ECO_PATCH_LIST := $(ECO_DIR)/patches.txt

.PHONY: eco-patch-list
eco-patch-list:

$(ECO_PATCH_LIST): eco-patch-list
	@mkdir -p $(@D)
	@echo "$(ECO_PATCHES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC_DIR)/patched: $(ECO_PATCHES) $(ECO_BASE_FILES) $(ECO_PATCH_LIST)
	@rm -rf $(ECO_DIR)/patching
	@mkdir -p $(ECO_DIR)/patching $(ECO_SRC_DIR)
	@cp -r rtl model tb sim $(ECO_DIR)/patching/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_DIR)/patching --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(ECO_DIR)/patching && find . -type f | sort | while read -r file; do \
	    mkdir -p "../src/$$(dirname "$$file")"; \
	    cmp -s "$$file" "../src/$$file" || cp "$$file" "../src/$$file"; \
	done
	@cd $(ECO_SRC_DIR) && find . -type f ! -name patched | sort | while read -r file; do \
	    [ -e "../patching/$$file" ] || rm "$$file"; \
	done
	@rm -rf $(ECO_DIR)/patching
	@echo "eco: $(ECO_PATCHES) applied to $(ECO_SRC_DIR)"
	@touch $@

$(sort $(ECO_SRC_FILES) $(ECO_RTL_FILES)): $(ECO_SRC_DIR)/patched
