# ----------------------------------------------------------------------------
# eco_patch.tcl: functional patch of a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] eco_room.tcl]

set start_dir $::env(START_LAYOUT_DIR)
read_db $start_dir/final.odb
source [file join [file dirname [info script]] read_libraries.tcl]

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ============================================================================
# Start state
# ============================================================================

set start_cells [placement_snapshot]

set start_nets [net_snapshot]

# ============================================================================
# Cone patch
# ============================================================================

source $::env(ECO_EDIT)

set new_insts {}
set new_names {}
foreach name [concat $eco_new_registers $eco_new_cells] {
    lappend new_insts [$block findInst $name]
    dict set new_names $name 1
}
puts "new cells: [llength $new_insts], removed cells: [llength $eco_removed_cells]"

# ============================================================================
# Targets
# ============================================================================

# Each new cell aims at the mean of its neighbours on the data nets: the
# driver of each input and the loads of each output. New neighbours count
# at their latest target, so the targets settle over a few rounds.
proc neighbour_points {inst targets} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set output [$iterm isOutputSignal]
        set found {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other isOutputSignal] == $output} {
                continue
            }
            if {[dict exists $targets [$other_inst getName]]} {
                set point [dict get $targets [$other_inst getName]]
                if {$point eq ""} {
                    continue
                }
                lappend found $point
            } else {
                lappend found [centre $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend found [list [$box xCenter] [$box yCenter]]
        }
        if {[llength $found]} {
            set x [expr {[tcl::mathop::+ 0 {*}[lmap point $found {lindex $point 0}]] / [llength $found]}]
            set y [expr {[tcl::mathop::+ 0 {*}[lmap point $found {lindex $point 1}]] / [llength $found]}]
            lappend points [list $x $y]
        }
    }
    return $points
}

set targets {}
foreach inst $new_insts {
    dict set targets [$inst getName] ""
}
for {set round 0} {$round < 12} {incr round} {
    set next {}
    foreach inst $new_insts {
        set points [neighbour_points $inst $targets]
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            dict set next [$inst getName] [list [expr {round($x)}] [expr {round($y)}]]
        } else {
            dict set next [$inst getName] [dict get $targets [$inst getName]]
        }
    }
    set targets $next
}
foreach inst $new_insts {
    if {[dict get $targets [$inst getName]] eq ""} {
        error "[$inst getName] has no placed neighbour"
    }
}

# ============================================================================
# Room and legalization
# ============================================================================

room_map $new_names
room_place_all $new_insts $targets [apply_padding]
set moved_to 0.0
foreach inst $new_insts {
    set moved_to [expr {$moved_to + [distance [centre $inst] [dict get $targets [$inst getName]]]}]
}
puts [format "new cells placed %.2f um from their targets on average, %d filler and decap cells removed" \
    [expr {$moved_to / $dbu / [llength $new_insts]}] [llength $room_removed]]

legalize_new $new_names
check_placement -verbose
puts "placement check: no faults"
global_connect

set moved [moved_cells $start_cells $new_names]
if {[llength $moved]} {
    error "[llength $moved] start cells moved or changed: [lrange $moved 0 9]"
}

# ============================================================================
# Clock
# ============================================================================

# Leaf nets of the clk tree that a path of buffers alone joins to the port
# and that clock scan flops, so none of them is gated.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$flops} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $net [centre [$iterm getInst]]]
            }
        }
    }
}
puts "clk leaf buffers before any clock gate: [llength $leaves]"

foreach name $eco_new_registers {
    set flop [$block findInst $name]
    set best ""
    foreach leaf $leaves {
        set gap [distance [centre $flop] [lindex $leaf 1]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list [lindex $leaf 0] $gap]
        }
    }
    [$flop findITerm CLK] connect [lindex $best 0]
    puts [format "clock of %s: %s, %.1f um away" $name [[lindex $best 0] getName] [expr {double([lindex $best 1]) / $dbu}]]
}

# ============================================================================
# Scan
# ============================================================================

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $new_names [$inst getName]]} {
        lappend scan_flops [list $inst [centre $inst]]
    }
}

# Scan enable of the nearest old scan flop whose enable net has room for
# one more pin within the fanout of the enable tree
foreach name $eco_new_registers {
    set flop [$block findInst $name]
    set here [centre $flop]
    set ranked [lsort -integer -index 0 [lmap item $scan_flops {
        list [distance $here [lindex $item 1]] [lindex $item 0]
    }]]
    set enable ""
    foreach item $ranked {
        set net [[[lindex $item 1] findITerm SE] getNet]
        if {[llength [$net getITerms]] <= $scan_enable_fanout} {
            set enable $net
            break
        }
    }
    if {$enable eq ""} {
        error "no scan enable net near $name has room"
    }
    [$flop findITerm SE] connect $enable
}

# Chains of the release, as lists of {clock output cell}
set chains {}
set fh [open $start_dir/scan_chains.txt]
gets $fh
while {[gets $fh line] >= 0} {
    lassign $line chain position clock output cell
    dict lappend chains $chain [list $clock $output $cell]
}
close $fh
set lengths_before [lmap index [dict keys $chains] {llength [dict get $chains $index]}]

set chain_points {}
dict for {index records} $chains {
    foreach record $records {
        set name [lindex $record 2]
        dict set chain_points $name [centre [$block findInst [string map {[ \\[ ] \\]} $name]]]
    }
}

# Each new flop goes between the two neighbouring clk flops of a chain, so
# no lockup latch is needed, at the place of each chain that lengthens it
# least. The nearest choice takes the chain of the shortest stitch. The
# shortest choice takes the shortest of the nearest chain_candidates chains
# whose stitch adds no more than chain_reach, so that the longest chain
# grows only where no other chain is near.
set chain_choice     $::env(ECO_CHAIN_CHOICE)
set chain_reach      [expr {round($::env(ECO_CHAIN_REACH) * $dbu)}]
set chain_candidates 4
if {$chain_choice ni {nearest shortest}} {
    error "chain choice is nearest or shortest, not $chain_choice"
}

set shortest [tcl::mathfunc::min {*}$lengths_before]
foreach name $eco_new_registers {
    set flop [$block findInst $name]
    set here [centre $flop]
    set options {}
    dict for {index records} $chains {
        if {[llength $records] + 1 > 1.1 * $shortest} {
            continue
        }
        set best ""
        for {set position 0} {$position < [llength $records] - 1} {incr position} {
            lassign [lindex $records $position] clock_before output_before before
            lassign [lindex $records $position+1] clock_after output_after after
            if {$clock_before ne "clk" || $clock_after ne "clk" || $output_before ne "QN" || $output_after ne "QN"} {
                continue
            }
            set point_before [dict get $chain_points $before]
            set point_after  [dict get $chain_points $after]
            set cost [expr {[distance $point_before $here] + [distance $here $point_after] \
                - [distance $point_before $point_after]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $position]
            }
        }
        if {$best ne ""} {
            lappend options $best
        }
    }
    if {![llength $options]} {
        error "no chain can take $name"
    }

    # The sort is stable, so chains of equal cost keep their order.
    set options [lsort -integer -index 0 $options]
    set best [lindex $options 0]
    if {$chain_choice eq "shortest"} {
        puts "scan: chains near $name: [lmap option [lrange $options 0 [expr {$chain_candidates - 1}]] {
            format "%d (%d flops, %.1f um)" [lindex $option 1] [llength [dict get $chains [lindex $option 1]]] \
                [expr {double([lindex $option 0]) / $dbu}]
        }]"
        foreach option [lrange $options 0 [expr {$chain_candidates - 1}]] {
            set length [llength [dict get $chains [lindex $option 1]]]
            if {[lindex $option 0] <= $chain_reach && $length < [llength [dict get $chains [lindex $best 1]]]} {
                set best $option
            }
        }
    }
    lassign $best cost index position
    set records [dict get $chains $index]
    set after [$block findInst [string map {[ \\[ ] \\]} [lindex [lindex $records $position+1] 2]]]

    # The new flop takes over the successor's scan input, with whatever
    # buffers repair put on it, and feeds the successor from its own QN.
    set scan_in [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    [$after findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set chains $index [linsert $records $position+1 [list clk QN [string map {\\ {}} $name]]]
    dict set chain_points [string map {\\ {}} $name] $here
    puts [format "scan: %s into chain %d at %d, %.1f um longer, %d flops" $name $index [expr {$position + 1}] \
        [expr {double($cost) / $dbu}] [llength [dict get $chains $index]]]
}
set lengths_after [lmap index [dict keys $chains] {llength [dict get $chains $index]}]
puts "chain lengths before: $lengths_before"
puts "chain lengths after:  $lengths_after"
if {[tcl::mathfunc::max {*}$lengths_after] > 1.1 * [tcl::mathfunc::min {*}$lengths_after]} {
    error "chains are unbalanced: $lengths_after"
}

set fh [open $layout_dir/scan_chains.txt w]
puts $fh [format "%-5s %-8s %-8s %-6s %s" chain position clock output cell]
dict for {index records} $chains {
    set position 0
    foreach record $records {
        lassign $record clock output cell
        puts $fh [format "%-5d %-8d %-8s %-6s %s" $index $position $clock $output $cell]
        incr position
    }
}
close $fh

set open_pins 0
foreach name $eco_new_registers {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            puts "open pin: $name/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "$open_pins pins of new registers are open"
}

# ============================================================================
# Changed nets
# ============================================================================

# Nets whose pins changed, for the routing stage to route again
set changed [lmap net [changed_nets $start_nets] {$net getName}]
set fh [open $layout_dir/9_1_patch_nets.txt w]
puts $fh [join $changed \n]
close $fh
set fh [open $layout_dir/9_1_patch_cells.txt w]
puts $fh [join [dict keys $new_names] \n]
close $fh
set fh [open $layout_dir/9_1_patch_removed.txt w]
puts $fh [join [concat $eco_removed_cells $room_removed] \n]
close $fh
puts "nets with changed pins: [llength $changed]"

write_db      $layout_dir/9_1_patch.odb
write_def     $layout_dir/9_1_patch.def
write_verilog -remove_cells $physical_masters $layout_dir/9_1_patch.v
