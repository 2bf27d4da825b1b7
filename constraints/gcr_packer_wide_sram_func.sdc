# ------------------------------------------------------------------------------
# gcr_packer_wide_sram_func.sdc: functional mode of the wide_sram level (release 1.8), core clock at 1.067 GHz
# ------------------------------------------------------------------------------

set core_period     937
set register_period 1874
set reset_bound     $core_period

# The clocks and environment are release 1.7's, with the derates on the
# level's macros, fakeram_256x128 in place of fakeram_256x64.
source [file join [file dirname [info script]] gcr_packer_wide_sram_clocks.sdc]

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
set budget(scan) [expr {$core_period / 2}]

source [file join [file dirname [info script]] gcr_packer_ports.sdc]
