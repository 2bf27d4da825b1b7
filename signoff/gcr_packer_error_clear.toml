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
layers = ["M8", "V8", "M9"]
reason = "release 1.7 is made in metal alone on release 1.6's base layers, which the chip top has frozen for its masks"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
