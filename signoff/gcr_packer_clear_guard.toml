# ------------------------------------------------------------------------------
# gcr_packer_clear_guard.toml: sign-off of the second metal-only ECO (release 1.7.1)
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer_compact.limits.toml", "signoff/gcr_packer.common.toml",
           "signoff/gcr_packer.grade_1067.toml"]
design  = "eco/clear_guard.json"

[vars]
layout = "build/clear_guard/layout"

[files]
synth = "build/clear_guard/synth/gcr_packer.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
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
# Metal-only change of release 1.7
# ------------------------------------------------------------------------------
[frozen]
start  = "build/error_clear/layout/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.7.1 is made in metal alone on release 1.7's layout, whose base layers are release 1.6's, which the chip top has frozen for its masks"

# The four spare flops take the names that synthesis gives their registers
# (specification, section 20.5), and each rename counts as one cell added and
# one removed. The base layers keep every cell in its place.
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 4

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 16 new nets and the 27 nets of release 1.7 that gain or lose a pin
# (specification, section 20.6); the rest of the wiring is held.
[[goal]]
figure = "nets_rerouted"
max    = 43

# ------------------------------------------------------------------------------
# Hand-off views of release 1.7.1
# ------------------------------------------------------------------------------
# make LEVEL=clear_guard handoff builds them into build/handoff_clear_guard/,
# and views/clear_guard/ holds the committed copies. The LEF is release 1.6's,
# as for release 1.7.
[[rebuilt]]
committed = "views/clear_guard/gcr_packer.lef"
built     = "build/handoff_clear_guard/gcr_packer.lef"

[[rebuilt]]
committed = "views/clear_guard/gcr_packer_pins.csv"
built     = "build/handoff_clear_guard/gcr_packer_pins.csv"

[[rebuilt]]
committed = "views/clear_guard/gcr_packer_*.sdc"
built     = "build/handoff_clear_guard/gcr_packer_*.sdc"

[[rebuilt]]
committed = "views/clear_guard/gcr_packer_*.lib"
built     = "build/handoff_clear_guard/gcr_packer_*.lib"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# A guard that forgets an update counted at the read's own edge, and a read
# that acts at both core edges of its register cycle, must each fail the
# bench's guard cases.
[[fault]]
patch = "tests/faults/clear_guard_read_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_guard_double_read.patch"
fails = "bench"
