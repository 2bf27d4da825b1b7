# ------------------------------------------------------------------------------
# gcr_packer_drain.toml: sign-off of the drain priority ECO
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer.limits.toml", "signoff/gcr_packer.common.toml", "signoff/gcr_packer.grade_1067.toml"]
design  = "eco/drain.json"

[vars]
layout = "build/drain/layout"

[files]
synth = "build/drain/synth/gcr_packer.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.1 layout
# ------------------------------------------------------------------------------
# The ECO starts from the routed release 1.1 database. Only the new cells may
# be placed, and the clock tree keeps its cells, places and sinks.
[frozen]
start  = "build/last_error/layout/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is with the chip top, so the ECO keeps its placement and clock tree; the excepted cells are the new drain_starved flop, a new clk sink, and the old row-limit logic of the page assembler, which drives nothing after the patch"

# drain_starved is a new sink of the clk tree, on a leaf net. The removed
# cells are the old row-limit logic of u_assembler, as
# build/drain/layout/9_1_patch_removed.txt lists them with the filler that
# made room for the new cells.
except = [
    "u_assembler.drain_starved*",
    "u_assembler._26920_", "u_assembler._26922_", "u_assembler._26923_",
    "u_assembler._26925_", "u_assembler._26926_", "u_assembler._26927_",
    "u_assembler._26929_", "u_assembler._26930_", "u_assembler._26931_",
    "u_assembler._26932_", "u_assembler._26933_"
]

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# Derived in the ECO record. Cells added: the drain_starved flop, the 21
# cone cells that no existing net could stand for, and one buffer that takes
# 18 loads of the LAST_ERROR read mux off a start cell. Cells removed: the 11
# that the patch leaves without a load. Nets rerouted: the 23 new nets, the
# 11 removed ones, the 29 whose pins changed and 2 that the router rewired
# around them.
[[goal]]
figure = "cells_added"
max    = 23

[[goal]]
figure = "cells_removed"
max    = 11

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 65

# With dst_tready high, a page under way never waits more than 8 cycles for
# its next beat (specification, section 13).
[[goal]]
figure = "bench_max_drain_wait_cycles"
max    = 8

# ------------------------------------------------------------------------------
# Views of this layout
# ------------------------------------------------------------------------------
# views/ holds release 1.4's views. Release 1.2 keeps release 1.0's pin order,
# and its other views differ in the LEF obstructions and the timing, so only
# that file is named here. make LEVEL=drain handoff-level builds this
# layout's views into build/handoff_1.2/.
[[rebuilt]]
committed = "views/gcr_packer_pins.csv"
built     = "build/handoff_1.2/gcr_packer_pins.csv"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Release 1.1's row limit, planted in the patched copy, must fail the bench
# on its drain wait bound.
[[fault]]
patch = "tests/faults/drain_release_1_1.patch"
fails = "bench"
