# ----------------------------------------------------------------------------
# eco.tcl: timing ECO on the routed database
# ----------------------------------------------------------------------------

# A level may bring settings of its own, which source these.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

read_db $layout_dir/8_3_route.odb
source [file join [file dirname [info script]] read_corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
source [file join [file dirname [info script]] repair_bounds.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# The supply mesh layers get no values from the platform's RC script.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block   [ord::get_db_block]
set reports $layout_dir/reports

set_routing_layers -signal $route_layers -clock $clock_trunk_layers
lassign [split $route_layers -] bottom_layer top_layer

# ============================================================================
# Violations on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Ends are counted against the margins that repair aimed at before routing,
# which extraction may have eaten into.
set misses 0
foreach scene [sta::scenes] {
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
        lassign [slack_summary [$scene name] $delay $margin] worst total count
        puts [format "%s %s: worst %.1f ps, %d ends under %.1f ps" [$scene name] $delay $worst $count $margin]
        incr misses $count
    }
}

# ============================================================================
# Repair
# ============================================================================

proc placement_snapshot {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

if {$misses == 0} {
    puts "eco: every end keeps its margin, the routed database stays as it is"
} else {
    remove_fillers
    set before [placement_snapshot]

    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    macro_hold_margin $macro_hold_margin
    if {[llength $hold_cells]} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
    macro_hold_margin 0

    # Cells that were there and kept their master are locked, so that only
    # new and resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set padded [apply_padding]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set padding_faults [check_padding $padded]
    if {[llength $padding_faults]} {
        puts "padding faults:\n  [join [lrange $padding_faults 0 19] "\n  "]"
        error "[llength $padding_faults] cells stand in padding sites"
    }
    global_connect

    # Wires of nets whose pins changed or moved are taken out and routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"

    global_route -end_incremental

    # Fill as in the routing stage, ahead of the route, so that the router
    # sees the decaps' M1.
    filler_placement -prefix DECAP_ [concat $decap_masters $fill_masters]
    puts "decaps taken out of padding sites: [clear_padding_sites $padded]"
    filler_placement $fill_masters
    global_connect

    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $reports/8_4_eco_drc.rpt \
        -verbose 1
}

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_antennas -report_file $reports/8_4_eco_antenna.rpt

set padding_faults [check_padding [apply_padding]]
if {[llength $padding_faults]} {
    puts "padding faults:\n  [join [lrange $padding_faults 0 19] "\n  "]"
    error "[llength $padding_faults] cells stand in padding sites"
}

# Each chain is traced from scan_in through the buffers and inverters that
# repair put on it, and must hold the cells of scan_chains.txt in order.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($master_name eq $::scan_lockup_master && $pin eq "D")} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set expected {}
set fh [open $layout_dir/scan_chains.txt]
gets $fh
while {[gets $fh line] >= 0} {
    dict lappend expected [lindex $line 0] [lindex $line 4]
}
close $fh

set chain_faults {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $index has [llength $next] successors after [llength $order] cells"
            break
        }
        set next [lindex $next 0]
        if {[string match "scan_out*" $next]} {
            if {$next ne "scan_out\[$index\]"} {
                lappend chain_faults "chain $index ends at $next"
            }
            break
        }
        lappend order [string map {\\ {}} [$next getName]]
        set output [$next findITerm QN]
        if {$output eq "NULL"} {
            set output [$next findITerm Q]
        }
        set net [$output getNet]
    }
    if {$order ne [dict get $expected $index]} {
        lappend chain_faults "chain $index differs from scan_chains.txt"
    }
}
if {[llength $chain_faults]} {
    error "scan chains: [join $chain_faults {; }]"
}
puts "scan chains: $scan_chain_count traced from scan_in to scan_out as listed"

drt::check_drc -output_file $reports/8_4_eco_check_drc.rpt

write_db  $layout_dir/8_4_eco.odb
write_def $layout_dir/8_4_eco.def

if {$misses > 0} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
report_stage_timing 8_4_eco $reports
report_clock_trees $reports/8_4_eco_tree.rpt

write_verilog -remove_cells $physical_masters $layout_dir/8_4_eco.v
file copy -force $layout_dir/8_4_eco.odb $layout_dir/final.odb
file copy -force $layout_dir/8_4_eco.def $layout_dir/final.def
file copy -force $layout_dir/8_4_eco.v   $layout_dir/final.v
