# ------------------------------------------------------------------------------
# gcr_packer_1200mhz_flow.sdc: placement and repair of the 1.2 GHz grade, both modes at once
# ------------------------------------------------------------------------------

set core_period     833
set register_period 1666

# With scan_mode free, the reset pins also reach every flop and every port
# handshake through the synchronizers' scan bypass, a path that only shift
# uses. They get the shift period here, not one core period.
set reset_bound     5000

source [file join [file dirname [info script]] gcr_packer_clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_en and scan_mode get no case analysis, so that the shift paths through
# the scan inputs of the flops are timed beside the functional ones and get hold
# repair.

# scan_mode is static: it changes only between functional and test operation,
# with the clocks stopped, so none of its paths is timed.
set_false_path -from [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Port budgets (ps)
# ------------------------------------------------------------------------------
array set budget {
    src   470
    dst   420
    len   330
    map   375
    axil  940
}

# A scan port can't carry the tester's 2.5 ns inside an 833 ps period, so the
# scan ports get no outside delay here. Their hold check is then the shift
# mode's, and scan_en must reach every flop and clock gate within one period.
set budget(scan) 0

source [file join [file dirname [info script]] gcr_packer_ports.sdc]

