# ------------------------------------------------------------------------------
# gcr_packer_shift.sdc: scan shift mode at 200 MHz
# ------------------------------------------------------------------------------

set core_period     5000
set register_period 5000
set reset_bound     $core_period

source [file join [file dirname [info script]] gcr_packer_clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Test mode stays high through shift and capture, so every reset synchronizer
# is bypassed. scan_en is left free and timed as a scan port, because its change
# between shift and capture must reach every scan flop and clock gate within
# the tester's budget.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Port budgets (ps)
# ------------------------------------------------------------------------------
# The tester drives and samples every port at half the shift period.
array set budget {
    src   2500
    dst   2500
    len   2500
    map   2500
    axil  2500
    scan  2500
}

source [file join [file dirname [info script]] gcr_packer_ports.sdc]
