# ----------------------------------------------------------------------------
# wide_sram_settings.tcl: settings of the 256x128 macro derivative
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] recovery_settings.tcl]

# ============================================================================
# Macro clock branch
# ============================================================================

# Ten 256x128 macros and the two queue macros
set macro_clock_pins        12

# ============================================================================
# Repair
# ============================================================================

# Sign-off read the first layout 1.7 ps under the flow at SS, where release
# 1.2 read 7.7 ps over it, so repair aims at the 85 ps target with that
# difference and a few ps to spare.
set setup_margin            92

# ============================================================================
# Hold
# ============================================================================

# The routing and ECO stages pad to release 1.6's 10 ps. The input ports'
# delay cells aim at release 1.4's 12 ps, the slot's own figure, because at
# 16 ps the cell on src_tlast took 77 ps of its setup path.
set hold_margin             10
set port_hold_margin        12
