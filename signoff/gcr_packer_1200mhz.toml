# ------------------------------------------------------------------------------
# gcr_packer_1200mhz.toml: sign-off of the 1.2 GHz grade (release 1.5)
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer_1200mhz.limits.toml", "signoff/gcr_packer.common.toml",
           "signoff/gcr_packer.grade_1200mhz.toml"]
design  = "eco/1200mhz.json"

[vars]
layout = "build/1200mhz/layout"

[files]
synth = "build/1200mhz/synth/gcr_packer.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.4 interface
# ------------------------------------------------------------------------------
# The grade drops into the chip top in release 1.4's place, so the ports,
# their pin shapes and order and the outline stay.
[frozen]
start  = "build/recovery/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade takes release 1.4's place in the chip top without a change there, so it keeps release 1.4's ports, pin shapes, pin order and outline; placement, clock tree and repair are its own"

# ------------------------------------------------------------------------------
# Grade targets
# ------------------------------------------------------------------------------
# Release 1.4's 192.5 mW at the grade's clock and macro power is 216.6 mW,
# and the goal leaves 2.5% for upsizing. Cell area at most 5% over release
# 1.4's 7,821 um2.
[[goal]]
figure = "power_mw"
max    = 222

[[goal]]
figure = "cell_area_um2"
max    = 8200

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

# With dst_tready high, a page under way never waits more than 8 cycles for
# its next beat (specification, section 13).
[[goal]]
figure = "bench_max_drain_wait_cycles"
max    = 8

# ------------------------------------------------------------------------------
# Hand-off views of release 1.5
# ------------------------------------------------------------------------------
# make LEVEL=1200mhz handoff builds them from this layout into
# build/handoff_1200mhz/, and views/1200mhz/ holds the committed copies.
[[rebuilt]]
committed = "views/1200mhz/gcr_packer.lef"
built     = "build/handoff_1200mhz/gcr_packer.lef"

[[rebuilt]]
committed = "views/1200mhz/gcr_packer_pins.csv"
built     = "build/handoff_1200mhz/gcr_packer_pins.csv"

[[rebuilt]]
committed = "views/1200mhz/gcr_packer_*.sdc"
built     = "build/handoff_1200mhz/gcr_packer_*.sdc"

[[rebuilt]]
committed = "views/1200mhz/gcr_packer_*.lib"
built     = "build/handoff_1200mhz/gcr_packer_*.lib"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Release 1.1's row limit, planted in the patched copy, must fail the bench
# on its drain wait bound.
[[fault]]
patch = "tests/faults/grade_1200mhz_release_1_1.patch"
fails = "bench"
