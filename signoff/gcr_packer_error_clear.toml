# ------------------------------------------------------------------------------
# gcr_packer_error_clear.toml: sign-off of the metal-only ECO (release 1.7)
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer_compact.limits.toml", "signoff/gcr_packer.common.toml",
           "signoff/gcr_packer.grade_1067.toml"]
design  = "eco/error_clear.json"

[vars]
layout = "build/error_clear/layout"

[files]
synth = "build/error_clear/synth/gcr_packer.v"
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
# Metal-only change of release 1.6
# ------------------------------------------------------------------------------
[frozen]
start  = "build/compact/layout/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.7 is made in metal alone on release 1.6's base layers, which the chip top has frozen for its masks"

# Sign-off pairs registers by instance name, so the two spare flops take the
# names that synthesis gives their registers (specification, section 18.7):
# spare_r6c5_flop0 becomes u_registers.clear_request$_SDFF_PP0_ and
# spare_r6c6_flop0 becomes u_registers.clear_armed$_DFF_P_. Each rename
# counts as one cell added and one removed; the base layers keep both cells
# in their places.
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 18 new nets and the 31 nets of release 1.6 that gain or lose a pin
# (specification, section 18.8); the rest of the wiring is held.
[[goal]]
figure = "nets_rerouted"
max    = 49

# ------------------------------------------------------------------------------
# Hand-off views of release 1.7
# ------------------------------------------------------------------------------
# make LEVEL=error_clear handoff builds them into build/handoff_error_clear/,
# and views/error_clear/ holds the committed copies. The LEF is release 1.6's.
[[rebuilt]]
committed = "views/error_clear/gcr_packer.lef"
built     = "build/handoff_error_clear/gcr_packer.lef"

[[rebuilt]]
committed = "views/error_clear/gcr_packer_pins.csv"
built     = "build/handoff_error_clear/gcr_packer_pins.csv"

[[rebuilt]]
committed = "views/error_clear/gcr_packer_*.sdc"
built     = "build/handoff_error_clear/gcr_packer_*.sdc"

[[rebuilt]]
committed = "views/error_clear/gcr_packer_*.lib"
built     = "build/handoff_error_clear/gcr_packer_*.lib"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# A clear that acts at both core edges of its register cycle must fail the
# bench's clear cases.
[[fault]]
patch = "tests/faults/error_clear_double_clear.patch"
fails = "bench"
