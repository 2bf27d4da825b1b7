# ----------------------------------------------------------------------------
# timing_classes.tcl: register clocks and the make-up of chosen worst paths
# ----------------------------------------------------------------------------
# Reads a routed layout with the sign-off run's parasitics of one corner and a
# mode SDC, then writes:
#   CLASS_OUT.clocks  each register instance with its clock
#   CLASS_OUT.paths   for each endpoint of CLASS_ENDPOINTS, its worst setup
#                     path: slack, start, logic levels, cell and wire delay,
#                     and the distance between start and end cell
#   CLASS_OUT.rpt     the same paths in full
# scripts/timing_classes.py groups sign-off's endpoint slacks by class and
# calls this for each class's worst endpoint.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CLASS_CORNER)
read_db $::env(CLASS_DB)
source [file join [file dirname [info script]] read_corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
read_spef -corner $corner $::env(CLASS_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(CLASS_OUT)

# ============================================================================
# Register clocks
# ============================================================================

set fh [open $out.clocks w]
foreach clock {clk reg_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        puts $fh "[get_full_name $cell]\t$clock"
    }
}
close $fh

# ============================================================================
# Worst paths to the chosen endpoints
# ============================================================================

# Centre of the cell or port that a pin belongs to, in um
proc pin_place {pin_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm $pin_name]
    if {$port ne "NULL"} {
        set box [$port getBBox]
        return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

set endpoints {}
set fh [open $::env(CLASS_ENDPOINTS)]
while {[gets $fh line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend endpoints [string trim $line]
    }
}
close $fh

set paths [open $out.paths w]
close [open $out.rpt w]
puts $paths [join {endpoint slack_ps startpoint levels cell_ps wire_ps launch_ps distance_um} "\t"]
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
        set pin [get_ports -quiet $endpoint]
    }
    if {![llength $pin]} {
        error "endpoint $endpoint is not in the layout"
    }
    set path_end [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0]
    if {$path_end eq ""} {
        error "no timed path ends at $endpoint"
    }
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    set cell_delay 0.0
    set wire_delay 0.0
    set levels 0
    set previous ""
    foreach point $points {
        set name    [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_name previous_arrival
            if {[file dirname $name] eq [file dirname $previous_name] && [file dirname $name] ne "."} {
                set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
                incr levels
            } else {
                set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
            }
        }
        set previous [list $name $arrival]
    }
    set start_name [get_full_name [get_property [lindex $points 0] pin]]
    set from [pin_place $start_name]
    set to   [pin_place $endpoint]
    set distance -1
    if {[llength $from] && [llength $to]} {
        set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    }
    puts $paths [join [list $endpoint [format %.1f [get_property $path_end slack]] $start_name $levels \
        [format %.1f $cell_delay] [format %.1f $wire_delay] [format %.1f $launch] [format %.1f $distance]] "\t"]
    report_checks -to $pin -path_delay max -corner $corner -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 >> $out.rpt
}
close $paths
puts "timing_classes: [llength $endpoints] endpoints written to $out.paths"
