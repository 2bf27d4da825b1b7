# ----------------------------------------------------------------------------
# read_constraints.tcl: flow SDC, refused if any object is unmatched
# ----------------------------------------------------------------------------

# Object queries are wrapped while the SDC is read, so that a pattern that
# matches nothing stops the flow instead of leaving a warning in the log.
set unmatched_queries {}
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $object_queries {
    rename ::$query ::sdc_original_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::sdc_original_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend ::unmatched_queries "QUERY $args"
        }
        return $found
    }]
}

set sdc_status [catch {read_sdc $::env(SDC)} sdc_message]

foreach query $object_queries {
    rename ::$query {}
    rename ::sdc_original_$query ::$query
}

if {$sdc_status} {
    error "reading $::env(SDC) failed: $sdc_message"
}
if {[llength $unmatched_queries]} {
    foreach query $unmatched_queries {
        puts "unmatched: $query"
    }
    error "[llength $unmatched_queries] constraint queries in $::env(SDC) match nothing"
}
