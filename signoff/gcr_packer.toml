# ------------------------------------------------------------------------------
# gcr_packer.toml: sign-off configuration of the packer block
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer.limits.toml", "signoff/gcr_packer.common.toml", "signoff/gcr_packer.grade_1067.toml"]
design  = "design.json"

[vars]
layout = "build/layout"

[files]
synth = "build/synth/gcr_packer.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Views of this layout
# ------------------------------------------------------------------------------
# views/ holds release 1.1's views, built from the ECO layout. The pin order
# is release 1.0's too, and the other views differ in the LEF obstructions
# and in the timing, so only this file is named here. make LEVEL=base
# handoff-level builds this layout's views into build/handoff_1.0/.
[[rebuilt]]
committed = "views/gcr_packer_pins.csv"
built     = "build/handoff_1.0/gcr_packer_pins.csv"
