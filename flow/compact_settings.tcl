# ----------------------------------------------------------------------------
# compact_settings.tcl: settings of the compact outline (release 1.6)
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] recovery_settings.tcl]

# ============================================================================
# Hold
# ============================================================================

# Flat timing of a block inside a chip top has read hold 4 to 6 ps worse than
# the block alone, and sign-off has read the port inputs up to 5 ps below
# the flow. The input ports' delay cells aim at 16 ps, so that the ports keep
# some 5 ps in the chip top, and the routing and ECO stages pad to 10 ps.
set hold_margin             10
set port_hold_margin        16

# ============================================================================
# Repair
# ============================================================================

# The scan pins stand under the buffer array, and a chain can start at the
# north edge, so repair times scan_in at its functional bound of half a
# period. Sign-off read +13.7 ps on such a path of the first layout.
set scan_in_bound           1
