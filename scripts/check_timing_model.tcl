# ----------------------------------------------------------------------------
# check_timing_model.tcl: port slacks of the block or its model
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set side     $::env(TIMING_SIDE)
set corner   $::env(TIMING_CORNER)
set out      [open $::env(TIMING_RESULT) w]

proc result {args} {
    puts $::out [join $args " "]
    flush $::out
}

# ============================================================================
# Libraries
# ============================================================================

# Cell views first, because the first Liberty file read sets the units (ps)
# and the macro views are in ns. Both sides read the macro views, so that the
# SDC's macro derates match their cells.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        set file $lib_dir/asap7sc7p5t_$pattern
        if {![file exists $file]} {
            error "no Liberty file $file"
        }
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# ============================================================================
# Design and constraints
# ============================================================================

# The block is read in the order of sign-off's timing: parasitics, SDC, and
# the parasitics again, because a set_load after the first read is not
# reduced with the nets until the file is read once more.
if {$side eq "block"} {
    read_db $::env(TIMING_DATABASE)
    read_spef $::env(TIMING_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC)
    read_spef $::env(TIMING_SPEF)

    # Ports whose nets reach a cell must have parasitics. Unread inputs and
    # tie cells have none.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach line [lrange [split $report \n] 1 end] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set port [expr {$net eq "" ? "" : [get_ports -quiet -of_objects $net]}]
        } else {
            set net [get_nets -quiet -of_objects $port]
        }
        if {$port ne "" && $net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0} {
            lappend bare [get_full_name $port]
        }
    }
    result bare_ports [llength $bare] {*}[lrange $bare 0 4]

    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {power ground}} {
            result port [get_full_name $port] $direction
        }
    }
} else {
    read_liberty $::env(TIMING_MODEL)
    set cell [get_lib_cells -quiet */$::env(TIMING_CELL)]
    if {[llength $cell] != 1} {
        error "$::env(TIMING_MODEL) gives [llength $cell] cells named $::env(TIMING_CELL), not one"
    }
    read_verilog $::env(TIMING_WRAPPER)
    link_design $::env(TIMING_TOP)
    set ::corner $corner
    read_sdc $::env(TIMING_SDC)
}

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}

# The reference pin of the project's SDC stands for a register outside the
# block, which shares no clock path with the launching register. The model
# knows no such path either, so pessimism removal is off on both sides.
sta::set_crpr_enabled 0

# ============================================================================
# Reference of the port budgets
# ============================================================================

# Early and late arrival of the rising edge at the register that the
# project's SDC counts the budgets from, and the mean over the registers
if {$side eq "block"} {
    foreach clock {clk reg_clk} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "at_mean_arrival $clock gives no reference pin: $words"
        }
        set pin [lindex $words $at+1]
        set vertex [lindex [$pin vertices] 0]
        set edge_time [[sta::find_clock $clock] time rise]
        set arrivals {}
        foreach bound {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $bound]
            if {$path eq "NULL" || $path eq ""} {
                error "no $bound arrival of $clock at [get_full_name $pin]"
            }
            lappend arrivals [format %.3f [expr {([$path arrival] - $edge_time) * 1e12}]]
        }
        lassign $arrivals early late
        set mean [format %.3f [mean_clock_arrival $clock]]
        result reference $clock $early $late $mean [get_full_name $pin]
    }
}

# ============================================================================
# Worst slack of each port group
# ============================================================================

proc worst_path {ports through delay} {
    set worst {}
    foreach path_end [find_timing_paths $through $ports -path_delay $delay -group_path_count 1 \
                          -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            continue
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                           [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return $worst
}

foreach {group pattern} $::env(TIMING_GROUPS) {
    foreach {direction through} {input -from output -to} {
        set ports [get_ports -quiet $pattern -filter "direction == $direction"]
        result ports $group $direction [llength $ports]
        if {![llength $ports]} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            set worst [worst_path $ports $through $delay]
            if {[llength $worst]} {
                result slack $group $direction $check [format %.3f [lindex $worst 0]] {*}[lrange $worst 1 2]
            } else {
                result slack $group $direction $check none
            }
        }
    }
}

# ============================================================================
# Worst slack of each port
# ============================================================================

foreach {group pattern} $::env(TIMING_GROUPS) {
    foreach {direction through} {input -from output -to} {
        foreach port [get_ports -quiet $pattern -filter "direction == $direction"] {
            foreach {check delay} {setup max hold min} {
                set worst [worst_path $port $through $delay]
                set slack [expr {[llength $worst] ? [format %.3f [lindex $worst 0]] : "none"}]
                result port_slack $group $direction $check [get_full_name $port] $slack
            }
        }
    }
}
result done
close $out
