# ----------------------------------------------------------------------------
# repair_bounds.tcl: bounds and margins that repair aims at
# ----------------------------------------------------------------------------

# ============================================================================
# Functional bounds
# ============================================================================

# The flow SDC times both modes at once, with scan_out given the whole period
# and the reset pins the shift period. The functional mode gives scan_out
# half a period and bounds the reset pins by one period, so repair aims at
# those bounds as well.
set_output_delay {*}[at_mean_arrival clk] -max [expr {$core_period / 2.0}] [get_ports scan_out*]

# The functional mode gives scan_in half a period too. A level whose chains
# may start across the die from the scan pins sets scan_in_bound, so that
# repair aims at it; the earlier layouts are kept as they were built.
if {[info exists ::scan_in_bound] && $::scan_in_bound} {
    set_input_delay {*}[at_mean_arrival clk] -max [expr {$core_period / 2.0}] [get_ports scan_in*]
}

# Under the functional case analysis the timer still passes rst_n through
# its synchronizer's bypass (an AO222) to every reset gate, but cuts the
# bypass of reg_rst_n, whose outputs could not meet a core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]

# ============================================================================
# Macro hold margin
# ============================================================================

# The macros want 50 ps of hold from a typical view, so repair aims further
# past it at their inputs than at the flops. The margin is taken off again
# for the reports.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins [get_pins "[$inst getName]/clk"]
    }
}

proc macro_hold_margin {margin} {
    set_clock_uncertainty -hold [expr {8 + $margin}] $::macro_clock_pins
}
