# ------------------------------------------------------------------------------
# gcr_packer_wide_sram.toml: sign-off of the 256x128 macro derivative (release 1.8)
# ------------------------------------------------------------------------------
include = ["signoff/gcr_packer_wide_sram.limits.toml", "signoff/gcr_packer.common.toml"]
design  = "eco/wide_sram.json"

[vars]
layout = "build/wide_sram/layout"

[files]
synth = "build/wide_sram/synth/gcr_packer.v"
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
model = ["build/wide_sram/src/sim/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Frozen release 1.4 interface
# ------------------------------------------------------------------------------
[frozen]
start  = "build/recovery/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative drops into release 1.4's slot of the chip top, so it keeps release 1.4's ports, pin shapes, pin order and outline; macros, placement, clock tree and repair are new"

# ------------------------------------------------------------------------------
# Derivative targets
# ------------------------------------------------------------------------------
# Release 1.6's power and cell area bars with the spares in them, and release
# 1.4's setup slack at SS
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

# ------------------------------------------------------------------------------
# Hand-off views of release 1.8
# ------------------------------------------------------------------------------
# make LEVEL=wide_sram handoff builds them from this layout into
# build/handoff_wide_sram/, and views/wide_sram/ holds the committed copies.
[[rebuilt]]
committed = "views/wide_sram/gcr_packer.lef"
built     = "build/handoff_wide_sram/gcr_packer.lef"

[[rebuilt]]
committed = "views/wide_sram/gcr_packer_pins.csv"
built     = "build/handoff_wide_sram/gcr_packer_pins.csv"

[[rebuilt]]
committed = "views/wide_sram/gcr_packer_*.sdc"
built     = "build/handoff_wide_sram/gcr_packer_*.sdc"

[[rebuilt]]
committed = "views/wide_sram/gcr_packer_*.lib"
built     = "build/handoff_wide_sram/gcr_packer_*.lib"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Each planted fault in the pair logic of the patched copy must fail the
# bench.
[[fault]]
patch = "tests/faults/wide_sram_half.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wide_sram_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wide_sram_stale.patch"
fails = "bench"
