# ------------------------------------------------------------------------------
# gcr_packer_wide_guard.toml: sign-off of the metal-only ECO on release 1.8 (release 1.8.1)
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer_wide_sram.limits.toml", "signoff/gcr_packer.common.toml"]
design  = "eco/wide_guard.json"

[vars]
layout = "build/wide_guard/layout"

[files]
synth = "build/wide_guard/synth/gcr_packer.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# Release 1.7's clocks and budgets, with the derates on the level's macros
[[mode]]
name = "func"
sdc  = ["constraints/gcr_packer_wide_sram_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gcr_packer_wide_sram_shift.sdc"]

# The limits budget the scan ports only in shift. In func scan_in is not
# selected and scan_out shows the last flop of each chain, so both keep a
# half-period budget against clk, as the functional SDC writes it.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.468]
output_ns = [0.0, 0.468]

# ------------------------------------------------------------------------------
# Macro model
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["build/wide_guard/src/sim/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Metal-only change of release 1.8
# ------------------------------------------------------------------------------
[frozen]
start  = "build/wide_sram/layout/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.8.1 is made in metal alone on release 1.8's layout, which keeps release 1.4's ports, pins, pin order and outline"

# ------------------------------------------------------------------------------
# Derivative targets
# ------------------------------------------------------------------------------
# Release 1.8's targets
[[goal]]
figure = "power_mw"
max    = 195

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

# The 27 new nets and the 42 nets of release 1.8 that gain or lose a pin
# (specification, section 20.6); the rest of the wiring is held.
[[goal]]
figure = "nets_rerouted"
max    = 69

# ------------------------------------------------------------------------------
# Hand-off views of release 1.8.1
# ------------------------------------------------------------------------------
# make LEVEL=wide_guard handoff builds them from this layout into
# build/handoff_wide_guard/, and views/wide_guard/ holds the committed copies.
[[rebuilt]]
committed = "views/wide_guard/gcr_packer.lef"
built     = "build/handoff_wide_guard/gcr_packer.lef"

[[rebuilt]]
committed = "views/wide_guard/gcr_packer_pins.csv"
built     = "build/handoff_wide_guard/gcr_packer_pins.csv"

[[rebuilt]]
committed = "views/wide_guard/gcr_packer_*.sdc"
built     = "build/handoff_wide_guard/gcr_packer_*.sdc"

[[rebuilt]]
committed = "views/wide_guard/gcr_packer_*.lib"
built     = "build/handoff_wide_guard/gcr_packer_*.lib"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# A guard that forgets an update counted at the read's own edge, and a read
# that acts at both core edges of its register cycle, must each fail the
# bench's guard cases.
[[fault]]
patch = "tests/faults/wide_guard_read_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wide_guard_double_read.patch"
fails = "bench"
