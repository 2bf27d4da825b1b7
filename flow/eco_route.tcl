# ----------------------------------------------------------------------------
# eco_route.tcl: route, repair and check the patched database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] eco_room.tcl]

read_db $layout_dir/9_1_patch.odb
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

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set reports    $layout_dir/reports
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set_routing_layers -signal $route_layers -clock $clock_trunk_layers
lassign [split $route_layers -] bottom_layer top_layer

proc read_names {path} {
    set names {}
    set fh [open $path]
    foreach line [split [read $fh] \n] {
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $fh
    return $names
}

# Cells that the patch added; every other cell is a start cell
set patch_cells [read_names $layout_dir/9_1_patch_cells.txt]
set start_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]]} {
        dict set start_cells [$inst getName] 1
    }
}
set before_route [placement_snapshot]

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Decaps first and filler after, as in the routing stage, with names of
# their own for each round. Only the new decaps give way beside a padded
# cell: clear_padding_sites would also take out the filler that has stood
# there since the release and have it placed again under new names.
proc fill_gaps {round} {
    set padded [apply_padding]
    set prefix $::env(ECO_PREFIX)decap_${round}_
    filler_placement -prefix $prefix [concat $::decap_masters $::fill_masters]

    set rows {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [expr {[$master getName] in $padded}]]
    }
    set cleared {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells $index-1] x0 x1 inst padded_before
            lassign [lindex $cells $index] x0_next x1_next inst_next padded_next
            if {$x0_next - $x1 >= $::pad_sites * $::site_width} {
                continue
            }
            if {$padded_before && [string match "$prefix*" [$inst_next getName]]} {
                dict set cleared [$inst_next getName] $inst_next
            }
            if {$padded_next && [string match "$prefix*" [$inst getName]]} {
                dict set cleared [$inst getName] $inst
            }
        }
    }
    foreach inst [dict values $cleared] {
        odb::dbInst_destroy $inst
    }
    puts "new decaps taken out of padding sites: [dict size $cleared]"
    filler_placement -prefix $::env(ECO_PREFIX)fill_${round}_ $::fill_masters
    global_connect
}

# Filler and decaps near the given cells are taken out while repair runs,
# so that it finds room for buffers there, and put back afterwards under
# their own names and places. New cells then take only the room they need.
proc lift_spacers {insts} {
    set half_width  [expr {6 * $::dbu}]
    set half_height [expr {3 * $::row_height}]
    set areas {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend areas [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
                           [expr {$x + $half_width}] [expr {$y + $half_height}]]
    }
    set lifted {}
    foreach spacer [$::block getInsts] {
        if {[[$spacer getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$spacer getBBox]
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                dict set lifted [$spacer getName] \
                    [list [[$spacer getMaster] getName] {*}[$spacer getLocation] [$spacer getOrient] [$spacer getPlacementStatus]]
                break
            }
        }
    }
    dict for {name record} $lifted {
        odb::dbInst_destroy [$::block findInst $name]
    }
    return $lifted
}

proc restore_spacers {lifted} {
    set db [ord::get_db]
    dict for {name record} $lifted {
        lassign $record master x y orient status
        set inst [odb::dbInst_create $::block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
}

# Cells of the ends that miss a margin at any corner
proc margin_ends {} {
    set found {}
    foreach scene [sta::scenes] {
        foreach {delay margin} [list max $::setup_margin min $::hold_margin] {
            foreach path_end [find_timing_paths -path_delay $delay -scenes [$scene name] \
                                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
                set pin [get_property $path_end endpoint]
                if {![get_property $pin is_port]} {
                    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
                    if {$inst ne "NULL"} {
                        dict set found [$inst getName] $inst
                    }
                }
            }
        }
    }
    dict values $found
}

proc route_block {round} {
    detailed_route \
        -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer \
        -output_drc $::reports/9_2_route_drc_$round.rpt \
        -verbose 1
}

# ============================================================================
# Route of the patch
# ============================================================================

set patch_nets {}
foreach name [dict keys [read_names $layout_dir/9_1_patch_nets.txt]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    lappend patch_nets $net
}

global_route -start_incremental
destroy_wires $patch_nets
global_route -end_incremental
puts "patch: [llength $patch_nets] nets routed again"

fill_gaps 1
route_block 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ============================================================================
# Load split of the named cone
# ============================================================================

# The driver of the cone's worst path with the slowest transition above the
# limit that has two or more loads to spare, and those loads. A load is
# spare when every path through it keeps the target. Clock nets are left
# out.
proc split_choice {path_end slew target} {
    set clock_nets [clock_network]
    set drivers {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {![dict exists $clock_nets [$net getName]] && [get_property $pin slew_max] > $slew} {
            lappend drivers [list [get_property $pin slew_max] $pin]
        }
    }
    foreach driver [lsort -real -decreasing -index 0 $drivers] {
        set pin [lindex $driver 1]
        set moved {}
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[get_property $load slack_max] >= $target} {
                lappend moved [sta::sta_to_db_pin $load]
            }
        }
        if {[llength $moved] >= 2} {
            return [list $pin $moved]
        }
    }
    return ""
}

# The moved loads go to a new buffer, whose target is their centre.
proc split_loads {pin moved master name} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set kept [expr {[llength [$net getITerms]] - 1 - [llength $moved]}]
    set x 0
    set y 0
    foreach iterm $moved {
        lassign [centre [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set buffer_net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    puts [format "split: %s keeps %d loads, %d go to %s" [get_full_name $pin] $kept [llength $moved] $name]
    list $buffer [list [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]]
}

# Each round gives the spare loads of one driver on the cone's worst path to
# a new buffer, and routes and extracts again, until the cone meets the
# target. The driver keeps its size and place, which the ECO may not change.
# A driver is overloaded above split_slew (ps at SS).
set split_endpoints $::env(ECO_SETUP_ENDPOINTS)
set split_target    $::env(ECO_SETUP_TARGET)
set split_slew      100
set split_rounds    4
set split_master    BUFx4f_ASAP7_75t_R

if {[llength $split_endpoints]} {
    report_stage_timing 9_2_route_before_split $reports
    set split_ends [get_cells -quiet $split_endpoints]
    if {![llength $split_ends]} {
        error "no cell matches $split_endpoints"
    }
    for {set round 1} {1} {incr round} {
        set path_end [lindex [find_timing_paths -to $split_ends -path_delay max -sort_by_slack \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
        set slack [get_property $path_end slack]
        puts [format "split: worst slack of the cone %.1f ps, target %.1f ps" $slack $split_target]
        if {$slack >= $split_target || $round > $split_rounds} {
            break
        }
        set choice [split_choice $path_end $split_slew $split_target]
        if {$choice eq ""} {
            puts "split: no driver of the worst path has loads to spare"
            break
        }

        set nets_before [net_snapshot]
        global_route -start_incremental
        set name $::env(ECO_PREFIX)split_$round
        lassign [split_loads {*}$choice $split_master $name] buffer target
        room_map [dict create $name 1]
        room_place_all [list $buffer] [dict create $name $target] [apply_padding]
        puts "split: [llength $room_removed] filler and decap cells removed"
        legalize_new [dict create $name 1]
        global_connect
        set split_nets [changed_nets $nets_before]
        destroy_wires $split_nets
        global_route -end_incremental

        fill_gaps split_$round
        route_block split_$round
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
}

# ============================================================================
# Violations on extracted wires
# ============================================================================

report_stage_timing 9_2_route_patch $reports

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

# Start cells are kept from sizing and removal while repair runs, so that
# none of them changes width or place. Cells of the patch may be sized.
set repair_cells {}
if {$misses == 0} {
    puts "eco: every end keeps its margin"
} else {
    puts "hold misses at FF by pin: [hold_ends_by_kind ff]"
    set before [placement_snapshot]
    set nets_before [net_snapshot]
    foreach name [dict keys $start_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP BLOCK}} {
            $inst setDoNotTouch 1
        }
    }

    set lifted [lift_spacers [margin_ends]]
    puts "repair: [dict size $lifted] filler and decap cells lifted near the ends under margin"

    # The ends are counted against the plain margins, so repair aims at those
    # alone. With the macro pins' extra margin it also buffered macro inputs
    # that the release signed off as they stand, far from the change.
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    restore_spacers $lifted

    foreach name [dict keys $start_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 0
        }
    }

    # New cells and resized cells of the patch go to the nearest room. Their
    # targets are where repair left them.
    set movable {}
    set targets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            if {[dict exists $start_cells $name]} {
                error "start cell $name was changed by repair"
            }
            dict set movable $name 1
            dict set targets $name [centre $inst]
            lappend repair_cells $inst
        }
    }
    puts "repair: [llength $repair_cells] cells added or resized"

    room_map $movable
    room_place_all $repair_cells $targets [apply_padding]
    puts "repair: [llength $room_removed] filler and decap cells removed"
    legalize_new $movable
    global_connect

    # Wires of nets whose pins changed or moved are taken out and routed again.
    set touched {}
    foreach net [changed_nets $nets_before] {
        dict set touched [$net getName] $net
    }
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
    destroy_wires [dict values $touched]
    puts "repair: [dict size $touched] nets routed again"
    global_route -end_incremental

    fill_gaps 2
    route_block 2
}

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
puts "placement check: no faults"

set moved [moved_cells $before_route $patch_cells]
set start_moved {}
foreach name $moved {
    if {[dict exists $start_cells $name]} {
        lappend start_moved $name
    }
}
if {[llength $start_moved]} {
    error "[llength $start_moved] start cells moved or changed: [lrange $start_moved 0 9]"
}

check_antennas -report_file $reports/9_2_route_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
puts "antenna violations: $antenna_nets"
if {$antenna_nets > 0} {
    error "$antenna_nets antenna violations (see $reports/9_2_route_antenna.rpt)"
}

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

drt::check_drc -output_file $reports/9_2_route_check_drc.rpt

write_db  $layout_dir/9_2_route.odb
write_def $layout_dir/9_2_route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing 9_2_route $reports
report_clock_trees $reports/9_2_route_tree.rpt

write_verilog -remove_cells $physical_masters $layout_dir/9_2_route.v
file copy -force $layout_dir/9_2_route.odb $layout_dir/final.odb
file copy -force $layout_dir/9_2_route.def $layout_dir/final.def
file copy -force $layout_dir/9_2_route.v   $layout_dir/final.v
