# ------------------------------------------------------------------------------
# gcr_packer_1200mhz_func.sdc: functional mode of the 1.2 GHz grade, core clock at 1.2 GHz
# ------------------------------------------------------------------------------

set core_period     833
set register_period 1666
set reset_bound     $core_period

source [file join [file dirname [info script]] gcr_packer_clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan is off in functional operation, where the chip holds both test inputs low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# The scan ports carry no functional data, but scan_out is driven by a
# functional flop. They are timed against clk at half its period, the share
# that the tester takes in shift, so that every endpoint has a constraint.
# Half of 833 ps is 416.5 ps, so the division is not an integer one.
set budget(scan) [expr {$core_period / 2.0}]

source [file join [file dirname [info script]] gcr_packer_ports.sdc]
