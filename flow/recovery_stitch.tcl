# ----------------------------------------------------------------------------
# recovery_stitch.tcl: scan chains reordered by clock tree leaf
# ----------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
} else {
    source [file join [file dirname [info script]] recovery_settings.tcl]
}
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

read_db $layout_dir/8_2_1_tree.odb
source [file join [file dirname [info script]] read_corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $layout_dir/reports

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre [$iterm getInst]]
    }
    list $x $y
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_lockup {inst} {
    expr {[[$inst getMaster] getName] eq $::scan_lockup_master}
}

# Scan output and input of a chain cell: QN and SI of a flop, Q and D of a
# lockup latch
proc scan_output {inst} {
    expr {[is_lockup $inst] ? [$inst findITerm Q] : [$inst findITerm QN]}
}

proc scan_input {inst} {
    expr {[is_lockup $inst] ? [$inst findITerm D] : [$inst findITerm SI]}
}

# ============================================================================
# Scan flops by clock and leaf
# ============================================================================

set flop_clock {}
foreach clock {clk reg_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        if {[dict exists $flop_clock [$inst getName]]} {
            error "register [$inst getName] is clocked by both clocks"
        }
        dict set flop_clock [$inst getName] $clock
    }
}

# The leaf is whatever drives the net on the CLK pin, a tree buffer or a
# clock gate.
set flop_leaf {}
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    if {![dict exists $flop_clock [$inst getName]]} {
        error "scan flop [$inst getName] is clocked by neither clk nor reg_clk"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf [driver $clock_net]
    dict set flop_leaf [$inst getName] [expr {$leaf eq "NULL" ? [$clock_net getName] : [[$leaf getInst] getName]}]
    lappend flops $inst
}
puts "scan flops: [llength $flops] on [llength [lsort -unique [dict values $flop_leaf]]] leaves"

proc leaf_of {inst} {
    if {[dict exists $::flop_leaf [$inst getName]]} {
        return [dict get $::flop_leaf [$inst getName]]
    }
    [[driver [[$inst findITerm CLK] getNet]] getInst] getName
}

# ============================================================================
# Chains as stitched
# ============================================================================

# Chain cells behind a net, found through the buffers and inverters that
# repair may have put on the way: scan inputs, lockup latch inputs and
# scan_out ports.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([is_lockup $inst] && $pin eq "D")} {
                lappend found $inst
            } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Cells of chain index in shift order, from scan_in to scan_out
proc trace_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            error "chain $index has [llength $next] successors after [llength $order] cells"
        }
        set next [lindex $next 0]
        if {[string match "scan_out*" $next]} {
            if {$next ne "scan_out\[$index\]"} {
                error "chain $index ends at $next"
            }
            return $order
        }
        lappend order $next
        set net [[scan_output $next] getNet]
    }
}

# The net into the first scan input is the end of the buffered route from
# scan_in, which only the chain uses.
proc head_net {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set ports 1
    while {1} {
        set sinks [loads $net]
        if {[llength $sinks] != 1 || [llength [$net getBTerms]] != $ports} {
            error "scan_in\[$index\] route meets [llength $sinks] loads on [$net getName]"
        }
        set inst [[lindex $sinks 0] getInst]
        if {[[[lindex $sinks 0] getMTerm] getName] eq "SI"} {
            return $net
        }
        if {![is_repeater $inst]} {
            error "scan_in\[$index\] meets [$inst getName] before the chain"
        }
        set net [[$inst findITerm Y] getNet]
        set ports 0
    }
}

# The pin that takes the last scan output is the input of the buffered route
# to scan_out, walked back from the port as far as its nets serve the route
# alone.
proc tail_iterm {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    while {1} {
        set source [driver $net]
        if {$source eq "NULL" || ![is_repeater [$source getInst]]} {
            error "scan_out\[$index\] is not driven through a buffer"
        }
        set input [[$source getInst] findITerm A]
        set net [$input getNet]
        set before [driver $net]
        if {[llength [loads $net]] != 1 || $before eq "NULL" || ![is_repeater [$before getInst]]} {
            return $input
        }
    }
}

# Where the scan_in route ends
proc head_location {index} {
    set source [driver [lindex $::head_nets $index]]
    if {$source eq "NULL"} {
        set box [[$::block findBTerm "scan_in\[$index\]"] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    pin_location $source
}

# Old order
set old_chains {}
set head_nets {}
set tail_iterms {}
set old_lockups {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set order [trace_chain $index]
    lappend old_chains $order
    lappend head_nets [head_net $index]
    lappend tail_iterms [tail_iterm $index]
    foreach inst $order {
        if {[is_lockup $inst]} {
            dict set old_lockups $index $inst
        }
    }
}
set stitched [tcl::mathop::+ {*}[lmap chain $old_chains {llength $chain}]]
if {$stitched != [llength $flops] + [dict size $old_lockups]} {
    error "chains hold $stitched cells for [llength $flops] flops and [dict size $old_lockups] latches"
}

# ============================================================================
# Chain measures
# ============================================================================

# Neighbours on one leaf, scan wire from each scan output to the next scan
# input, and the wire of the port routes at both ends
proc chain_measures {chain index} {
    set pairs 0
    set shared 0
    set wire 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        incr pairs
        if {[leaf_of $from] eq [leaf_of $to]} {
            incr shared
        }
        incr wire [distance [pin_location [scan_output $from]] [pin_location [scan_input $to]]]
    }
    set ends [distance [head_location $index] [pin_location [scan_input [lindex $chain 0]]]]
    incr ends [distance [pin_location [scan_output [lindex $chain end]]] \
                        [pin_location [lindex $::tail_iterms $index]]]
    list $pairs $shared $wire $ends
}

# SI ends under the hold margin at FF
proc scan_hold_misses {} {
    estimate_parasitics -placement
    set count 0
    foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $::hold_margin] {
        set pin [get_property $path_end endpoint]
        if {![get_property $pin is_port] && [file tail [get_full_name $pin]] eq "SI"} {
            incr count
        }
    }
    return $count
}

set before_hold [scan_hold_misses]

# ============================================================================
# Reset synchronizer first stages
# ============================================================================

proc reset_first_stages {port_name} {
    set found {}
    set nets [list [[$::block findBTerm $port_name] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
            } elseif {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set first_stages {}
foreach port {rst_n reg_rst_n} {
    set stages [reset_first_stages $port]
    if {[llength $stages] != 1} {
        error "$port reaches [llength $stages] flop D inputs through buffers, not one: $stages"
    }
    lappend first_stages {*}$stages
}

# ============================================================================
# Leaf groups
# ============================================================================

# A group is {leaf x y members}, with members {inst x y} and x y their mean.
proc make_group {leaf members} {
    set count [llength $members]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double($count))}]
    list $leaf $x $y $members
}

set members {}
foreach inst $flops {
    dict lappend members [leaf_of $inst] [list $inst {*}[centre $inst]]
}
set groups [lmap leaf [dict keys $members] {make_group $leaf [dict get $members $leaf]}]

# ============================================================================
# Chains by leaf group
# ============================================================================

# Bisection as in the stitch stage, across the longer side and to exact
# counts, but by whole groups in the order of their centres. Only the group
# across each cut is divided.
proc bisect_groups {groups parts} {
    if {$parts == 1} {
        return [list $groups]
    }
    set xs {}
    set ys {}
    set total 0
    foreach group $groups {
        foreach member [lindex $group 3] {
            lappend xs [lindex $member 1]
            lappend ys [lindex $member 2]
        }
        incr total [llength [lindex $group 3]]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set low_parts [expr {$parts / 2}]
    set cut [expr {round(double($total) * $low_parts / $parts)}]

    set low {}
    set high {}
    set count 0
    foreach group [lsort -integer -index $axis $groups] {
        set size [llength [lindex $group 3]]
        if {$count >= $cut} {
            lappend high $group
        } elseif {$count + $size <= $cut} {
            lappend low $group
        } else {
            set sorted [lsort -integer -index $axis [lindex $group 3]]
            set need [expr {$cut - $count}]
            lappend low  [make_group [lindex $group 0] [lrange $sorted 0 $need-1]]
            lappend high [make_group [lindex $group 0] [lrange $sorted $need end]]
        }
        incr count $size
    }
    concat [bisect_groups $low $low_parts] [bisect_groups $high [expr {$parts - $low_parts}]]
}

# Open path through points {x y item} from start, to finish where one is
# given: nearest neighbour, then 2-opt.
proc path_order {points start finish} {
    set count [llength $points]
    if {$count < 2} {
        return [lmap point $points {lindex $point 2}]
    }

    set route {}
    set here $start
    set left $points
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach point $left {
            set d [distance $here $point]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set here [lindex $left $best]
        lappend route $here
        set left [lreplace $left $best $best]
    }

    set open [expr {![llength $finish]}]
    set improved 1
    set passes 0
    while {$improved && $passes < 50} {
        set improved 0
        incr passes
        for {set i 0} {$i < $count - 1} {incr i} {
            set before [expr {$i == 0 ? $start : [lindex $route $i-1]}]
            set first [lindex $route $i]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set last [lindex $route $j]
                if {$j == $count - 1} {
                    if {$open} {
                        set gain [expr {[distance $before $first] - [distance $before $last]}]
                    } else {
                        set gain [expr {[distance $before $first] + [distance $last $finish] \
                                      - [distance $before $last] - [distance $first $finish]}]
                    }
                } else {
                    set after [lindex $route $j+1]
                    set gain [expr {[distance $before $first] + [distance $last $after] \
                                  - [distance $before $last] - [distance $first $after]}]
                }
                if {$gain > 0} {
                    set route [concat [lrange $route 0 $i-1] [lreverse [lrange $route $i $j]] \
                                      [lrange $route $j+1 end]]
                    set first [lindex $route $i]
                    set improved 1
                }
            }
        }
    }
    lmap point $route {lindex $point 2}
}

# Flops of a run of groups in shift order, from start toward finish. Each
# group runs from the end of the one before toward the centre of the next.
proc order_groups {groups start finish} {
    set points [lmap group $groups {list [lindex $group 1] [lindex $group 2] $group}]
    set route [path_order $points $start $finish]
    set order {}
    set here $start
    foreach group $route next [lrange $route 1 end] {
        set target [expr {$next eq "" ? $finish : [lrange $next 1 2]}]
        set points [lmap member [lindex $group 3] {list [lindex $member 1] [lindex $member 2] $member}]
        foreach member [path_order $points $here $target] {
            lappend order [lindex $member 0]
            set here [lrange $member 1 2]
        }
    }
    return $order
}

# Regions numbered by the x of their centre
set regions [bisect_groups $groups $scan_chain_count]

set ranked {}
foreach region $regions {
    set xs {}
    foreach group $region {
        foreach member [lindex $group 3] {
            lappend xs [lindex $member 1]
        }
    }
    lappend ranked [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $region]
}
set regions [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]

# Chain i keeps the port routes of scan_in[i] and scan_out[i], so its path
# starts where the scan_in route ends and finishes at the scan_out route.
# The reg_clk groups come first, so that a chain crosses between the clocks
# at most once.
set chains {}
foreach region $regions {
    set index [llength $chains]
    set start  [head_location $index]
    set finish [pin_location [lindex $tail_iterms $index]]
    set core_groups {}
    set register_groups {}
    foreach group $region {
        set inst [lindex $group 3 0 0]
        if {[dict get $flop_clock [$inst getName]] eq "clk"} {
            lappend core_groups $group
        } else {
            lappend register_groups $group
        }
    }
    set order {}
    if {[llength $register_groups]} {
        set order [order_groups $register_groups $start {}]
        set start [centre [lindex $order end]]
    }
    lappend order {*}[order_groups $core_groups $start $finish]

    # A chain must not end on a reset synchronizer first stage.
    if {[[lindex $order end] getName] in $first_stages} {
        set last [lindex $order end]
        set before [lindex $order end-1]
        if {[dict get $flop_clock [$last getName]] ne [dict get $flop_clock [$before getName]]} {
            error "chain ends on [$last getName] alone in its clock"
        }
        set order [lreplace $order end-1 end $last $before]
    }
    lappend chains $order
}

set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "chain lengths: $lengths"
if {$longest > 1.1 * $shortest} {
    error "chains are unbalanced: $shortest to $longest flops"
}

# ============================================================================
# Lockup latches
# ============================================================================

# A chain that crosses from reg_clk to clk keeps the latch of its own index
# where it has one, and then any spare one, each with its clock pin on the
# leaf that the tree gave it. A new latch takes the leaf of the last reg_clk
# flop before it.
set crossings {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set chain [lindex $chains $index]
    set clocks [lmap inst $chain {dict get $flop_clock [$inst getName]}]
    set first_core [lsearch -exact $clocks clk]
    if {$first_core > 0} {
        dict set crossings $index $first_core
    }
}
if {[dict size $crossings] < [dict size $old_lockups]} {
    error "[dict size $crossings] chains cross between the clocks, fewer than the [dict size $old_lockups] lockup latches"
}

set spare [dict values $old_lockups]
set lockups {}
set latch_moves {}
dict for {index first_core} $crossings {
    if {[dict exists $old_lockups $index]} {
        dict set lockups $index [dict get $old_lockups $index]
        dict set latch_moves [[dict get $old_lockups $index] getName] [centre [dict get $old_lockups $index]]
        set spare [lsearch -all -inline -not -exact $spare [dict get $old_lockups $index]]
    }
}
# Spare or new latches
set lockup_master [$db findMaster $scan_lockup_master]
set new_lockups 0
dict for {index first_core} $crossings {
    if {[dict exists $lockups $index]} {
        continue
    }
    set chain [lindex $chains $index]
    if {[llength $spare]} {
        set spare [lassign $spare latch]
        dict set latch_moves [$latch getName] [centre $latch]
    } else {
        set launch [lindex $chain $first_core-1]
        set name "scan_lockup_$index"
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        dict set latch_moves $name new
        incr new_lockups
    }
    dict set lockups $index $latch
}

# Each latch stands midway between the flops on either side.
dict for {index first_core} $crossings {
    set chain [lindex $chains $index]
    set latch [dict get $lockups $index]
    lassign [centre [lindex $chain $first_core-1]] x0 y0
    lassign [centre [lindex $chain $first_core]] x1 y1
    $latch setOrient R0
    $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $latch setPlacementStatus PLACED
    lset chains $index [linsert $chain $first_core $latch]
}

# ============================================================================
# Stitch
# ============================================================================

# Scan inputs leave the nets they were on, and repeaters that served only
# the old order are taken out afterwards.
set left_nets {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set previous [lindex $head_nets $index]
    foreach inst [lindex $chains $index] {
        set input [scan_input $inst]
        if {[$input getNet] ne "NULL"} {
            dict set left_nets [[$input getNet] getName] [$input getNet]
            $input disconnect
        }
        $input connect $previous
        set previous [[scan_output $inst] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_out_of_[$inst getId]"]
            [scan_output $inst] connect $previous
        }
    }
    set tail [lindex $tail_iterms $index]
    dict set left_nets [[$tail getNet] getName] [$tail getNet]
    $tail disconnect
    $tail connect $previous
}

# Repeaters without loads
set removed 0
set nets [dict values $left_nets]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [loads $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set source [driver $net]
    if {$source eq "NULL" || ![is_repeater [$source getInst]]} {
        continue
    }
    set inst [$source getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend nets $input
    }
}
puts "restitched $scan_chain_count chains, [dict size $lockups] lockup latches ($new_lockups new), $removed scan repeaters removed"

# ============================================================================
# Legalization
# ============================================================================

global_connect

proc placement_snapshot {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [$inst getLocation]
    }
    return $found
}

set placed_before [placement_snapshot]
set padded [apply_padding]
detailed_placement
check_placement -verbose
set padding_faults [check_padding $padded]
if {[llength $padding_faults]} {
    puts "padding faults:\n  [join [lrange $padding_faults 0 19] "\n  "]"
    error "[llength $padding_faults] cells stand in padding sites"
}
# Cells moved besides the latches
set moved 0
dict for {name location} [placement_snapshot] {
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne $location \
            && ![dict exists $latch_moves $name]} {
        incr moved
    }
}
puts "cells moved by legalization besides the latches: $moved"

# ============================================================================
# Checks
# ============================================================================

# Open scan pins
set open_scan 0
foreach inst [$block getInsts] {
    foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr open_scan
        }
    }
}
if {$open_scan} {
    error "$open_scan scan pins are still open"
}

# Chains traced from scan_in
for {set index 0} {$index < $scan_chain_count} {incr index} {
    if {[trace_chain $index] ne [lindex $chains $index]} {
        error "chain $index does not trace as ordered"
    }
}

# ============================================================================
# Report
# ============================================================================

set after_hold [scan_hold_misses]

# Chain table
set lines {}
lappend lines [format "%-5s %6s %7s %8s %8s %10s %10s %8s %8s" \
    chain cells leaves "shared" "shared" "wire (um)" "wire (um)" "ends" "ends"]
lappend lines [format "%-5s %6s %7s %8s %8s %10s %10s %8s %8s" \
    "" "" "" before after before after before after]
set totals {0 0 0 0 0 0 0}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    lassign [chain_measures [lindex $old_chains $index] $index] pairs old_shared old_wire old_ends
    lassign [chain_measures [lindex $chains $index] $index] pairs new_shared new_wire new_ends
    set chain [lindex $chains $index]
    set leaves [llength [lsort -unique [lmap inst $chain {leaf_of $inst}]]]
    lappend lines [format "%-5d %6d %7d %8d %8d %10.1f %10.1f %8.1f %8.1f" $index [llength $chain] $leaves \
        $old_shared $new_shared [expr {$old_wire / 1000.0}] [expr {$new_wire / 1000.0}] \
        [expr {$old_ends / 1000.0}] [expr {$new_ends / 1000.0}]]
    set row [list $pairs $old_shared $new_shared $old_wire $new_wire $old_ends $new_ends]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
}
lassign $totals pairs old_shared new_shared old_wire new_wire old_ends new_ends

# Summary
set summary {}
lappend summary [format "%-40s %12s %12s" measure "8_1 order" restitched]
lappend summary [format "%-40s %12d %12d" "shift neighbour pairs" $pairs $pairs]
lappend summary [format "%-40s %12d %12d" "pairs on one leaf" $old_shared $new_shared]
lappend summary [format "%-40s %12.1f %12.1f" "scan wire between chain cells (um)" \
    [expr {$old_wire / 1000.0}] [expr {$new_wire / 1000.0}]]
lappend summary [format "%-40s %12.1f %12.1f" "wire from scan_in and to scan_out (um)" \
    [expr {$old_ends / 1000.0}] [expr {$new_ends / 1000.0}]]
lappend summary [format "%-40s %12d %12d" "SI ends under hold margin at FF" $before_hold $after_hold]
lappend summary [format "%-40s %12d %12d" "lockup latches" [dict size $old_lockups] [dict size $lockups]]
lappend summary ""
lappend summary "scan flops: [llength $flops], leaves: [llength $groups], chain lengths $shortest to $longest"
lappend summary "scan repeaters removed: $removed, new lockup latches: $new_lockups"
lappend summary "cells moved by legalization besides the latches: $moved"
foreach {name old} $latch_moves {
    set latch [$block findInst $name]
    set leaf [driver [[$latch findITerm CLK] getNet]]
    set move [expr {$old eq "new" ? "new" : [format "moved %.1f um" [expr {[distance $old [centre $latch]] / 1000.0}]]}]
    lappend summary [format "%s: %s, %.1f um from its clock driver %s" $name $move \
        [expr {[distance [pin_location $leaf] [pin_location [$latch findITerm CLK]]] / 1000.0}] \
        [[$leaf getInst] getName]]
}

set fh [open $reports/8_2_2_restitch.rpt w]
puts $fh [join $summary \n]
puts $fh ""
puts $fh [join $lines \n]
close $fh
puts [join $summary \n]

# ============================================================================
# Chain order
# ============================================================================

set fh [open $layout_dir/scan_chains.txt w]
puts $fh [format "%-5s %-8s %-8s %-6s %s" chain position clock output cell]
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set position 0
    set clock [dict get $flop_clock [[lindex $chains $index 0] getName]]
    foreach inst [lindex $chains $index] {
        if {[is_lockup $inst]} {
            set output Q
        } else {
            set clock [dict get $flop_clock [$inst getName]]
            set output QN
        }
        puts $fh [format "%-5d %-8d %-8s %-6s %s" $index $position $clock $output [string map {\\ {}} [$inst getName]]]
        incr position
    }
}
close $fh

write_db $layout_dir/8_2_2_restitch.odb
