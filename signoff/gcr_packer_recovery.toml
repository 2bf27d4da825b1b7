# ------------------------------------------------------------------------------
# gcr_packer_recovery.toml: sign-off of the release 1.4 layout
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer.limits.toml", "signoff/gcr_packer.common.toml", "signoff/gcr_packer.grade_1067.toml"]
design  = "eco/recovery.json"

[vars]
layout = "build/recovery/layout"

[files]
synth = "build/recovery/synth/gcr_packer.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.2 interface
# ------------------------------------------------------------------------------
# The new layout of release 1.2's function must drop into the chip top in
# its place, so the ports, their pin shapes and order and the outline stay.
[frozen]
start  = "build/drain/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.2 in the chip top without a change there, so it keeps release 1.2's ports, pin shapes, pin order and outline; the clock gates, placement, clock tree and repair are new"

# ------------------------------------------------------------------------------
# Recovery targets
# ------------------------------------------------------------------------------
# Workload power 5% of the cells' 102 mW under release 1.2's 208.1 mW, cell
# area under release 1.2's 8,365 um2, and setup slack at SS near release
# 1.2's +90.5 ps.
[[goal]]
figure = "power_mw"
max    = 203

[[goal]]
figure = "cell_area_um2"
max    = 8150

[[goal]]
figure = "setup_slack_ns"
min    = 0.085

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

# With dst_tready high, a page under way never waits more than 8 cycles for
# its next beat (specification, section 13).
[[goal]]
figure = "bench_max_drain_wait_cycles"
max    = 8

# ------------------------------------------------------------------------------
# Hand-off views of release 1.4
# ------------------------------------------------------------------------------
# make handoff builds them from this layout, and views/ holds the committed
# copies.
[[rebuilt]]
committed = "views/gcr_packer.lef"
built     = "build/handoff/gcr_packer.lef"

[[rebuilt]]
committed = "views/gcr_packer_pins.csv"
built     = "build/handoff/gcr_packer_pins.csv"

[[rebuilt]]
committed = "views/gcr_packer_*.sdc"
built     = "build/handoff/gcr_packer_*.sdc"

[[rebuilt]]
committed = "views/gcr_packer_*.lib"
built     = "build/handoff/gcr_packer_*.lib"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Release 1.1's row limit, planted in the patched copy, must fail the bench
# on its drain wait bound.
[[fault]]
patch = "tests/faults/recovery_release_1_1.patch"
fails = "bench"
