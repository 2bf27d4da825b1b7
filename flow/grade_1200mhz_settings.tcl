# ----------------------------------------------------------------------------
# grade_1200mhz_settings.tcl: settings of the 1.2 GHz grade (release 1.5)
# ----------------------------------------------------------------------------
# The grade keeps release 1.4's floorplan, macro places, pins, grid, tracks,
# chain order, clock tree and hold plan: it starts from release 1.4's
# settings and changes only what the shorter period calls for.

source [file join [file dirname [info script]] recovery_settings.tcl]

# ============================================================================
# Repair
# ============================================================================

# Release 1.4 repaired toward its +85 ps goal at 0.937 ns. The grade's bar is
# the limits' zero at 0.833 ns; the flow aims 20 ps above it, which covers
# the 7.7 ps by which the flow read worse than sign-off on release 1.2 with
# room for routing.
set setup_margin            20

# On the first layout of the grade (run R12) sign-off read the worst hold at
# FF 3.6 ps at the src_ input registers, where the flow read 8.2 ps, and
# flat timing of a block inside a chip top has read hold 4 to 6 ps worse than
# the block alone. The routing and ECO stages pad to 10 ps, so that sign-off
# reads about release 1.4's 5.4 ps; the tree stage keeps release 1.4's 8 ps.
set hold_margin             10
