# ----------------------------------------------------------------------------
# insertion_delay.tcl: mean clock arrival at the registers, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set corner $::env(INSERTION_CORNER)
set libs [dict get [dict create SS $slow_libs FF $fast_libs] $corner]

read_db $layout_dir/final.odb
foreach lib $libs {
    read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
read_spef $::env(INSERTION_SPEF)

# ============================================================================
# Mean over the registers of each clock
# ============================================================================

# The macros are clocked by buffers of their own and hold no port register,
# so they stay out of the mean.
set macros [macro_names]
set scene  [[lindex [sta::scenes] 0] name]
set lines  {}
foreach clock {clk reg_clk} {
    set total 0.0
    set count 0
    set missing {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[file dirname [get_full_name $pin]] in $macros} {
            continue
        }
        set latency [clock_latency $pin $scene]
        if {[lindex $latency 0] ne $clock} {
            lappend missing [get_full_name $pin]
            continue
        }
        set total [expr {$total + [lindex $latency 1]}]
        incr count
    }
    if {[llength $missing]} {
        error "$clock: [llength $missing] registers have no arrival of $clock, such as [lrange $missing 0 2]"
    }
    if {$count == 0} {
        error "$clock reaches no register"
    }
    lappend lines [format "%-8s %-3s %9.3f %6d" $clock $corner [expr {$total / $count}] $count]
}

set fh [open $::env(INSERTION_RESULT) w]
puts $fh [join $lines \n]
close $fh
puts [join $lines \n]
