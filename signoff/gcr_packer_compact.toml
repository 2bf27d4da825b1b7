# ------------------------------------------------------------------------------
# gcr_packer_compact.toml: sign-off of the compact outline (release 1.6)
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer_compact.limits.toml", "signoff/gcr_packer.common.toml",
           "signoff/gcr_packer.grade_1067.toml"]
design  = "eco/compact.json"

[vars]
layout = "build/compact/layout"

[files]
synth = "build/compact/synth/gcr_packer.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.4 interface
# ------------------------------------------------------------------------------
# The chip top reconnects release 1.4's nets in the same order on the same
# edges of the compact slot. Outline, pin shapes, macro places, grid and
# trees are the level's own.
[frozen]
start  = "build/recovery/layout/final.def"
keep   = ["ports", "pin_order"]
reason = "the chip top's next floorplan gives the packer a smaller slot with the same pin sides and pin order, so the ports and the order of the pins on each edge stay those of release 1.4; the outline and the pin places are new"

# ------------------------------------------------------------------------------
# Compact targets
# ------------------------------------------------------------------------------
# Release 1.4's 192.5 mW with room for the spare cells, and cell area within
# release 1.4's bar with the spares in it.
[[goal]]
figure = "power_mw"
max    = 195

[[goal]]
figure = "cell_area_um2"
max    = 8150

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

# With dst_tready high, a page under way never waits more than 8 cycles for
# its next beat (specification, section 13).
[[goal]]
figure = "bench_max_drain_wait_cycles"
max    = 8

# ------------------------------------------------------------------------------
# Hand-off views of release 1.6
# ------------------------------------------------------------------------------
# make LEVEL=compact handoff builds them from this layout into
# build/handoff_compact/, and views/compact/ holds the committed copies.
[[rebuilt]]
committed = "views/compact/gcr_packer.lef"
built     = "build/handoff_compact/gcr_packer.lef"

[[rebuilt]]
committed = "views/compact/gcr_packer_pins.csv"
built     = "build/handoff_compact/gcr_packer_pins.csv"

[[rebuilt]]
committed = "views/compact/gcr_packer_*.sdc"
built     = "build/handoff_compact/gcr_packer_*.sdc"

[[rebuilt]]
committed = "views/compact/gcr_packer_*.lib"
built     = "build/handoff_compact/gcr_packer_*.lib"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Release 1.1's row limit, planted in the patched copy, must fail the bench
# on its drain wait bound.
[[fault]]
patch = "tests/faults/compact_release_1_1.patch"
fails = "bench"
