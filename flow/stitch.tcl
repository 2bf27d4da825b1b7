# ----------------------------------------------------------------------------
# stitch.tcl: scan chains by location, scan enable tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] padding.tcl]

read_db $layout_dir/7_place.odb
source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] read_constraints.tcl]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $layout_dir/reports

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near {inst x y} {
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Scan flops by clock
# ============================================================================

set flop_clock {}
foreach clock {clk reg_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        # Spare flops stay off the chains.
        if {[[$inst getMaster] isBlock] || [string match "$::spare_prefix*" [$inst getName]]} {
            continue
        }
        if {[$inst findITerm SI] eq "NULL"} {
            error "register [$inst getName] has no scan input"
        }
        if {[dict exists $flop_clock [$inst getName]]} {
            error "register [$inst getName] is clocked by both clocks"
        }
        dict set flop_clock [$inst getName] $clock
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        if {![dict exists $flop_clock [$inst getName]]} {
            error "scan flop [$inst getName] is clocked by neither clk nor reg_clk"
        }
        lappend flops [list $inst {*}[centre $inst]]
    }
}
puts "scan flops: [llength $flops] ([llength [lsearch -all [dict values $flop_clock] reg_clk]] on reg_clk)"

# ============================================================================
# Reset synchronizer first stages
# ============================================================================

# The first stage is the flop whose D input the raw reset pin reaches
# through buffers and inverters alone.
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
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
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
    puts "reset synchronizer first stage of $port: [lindex $stages 0]"
    lappend first_stages {*}$stages
}

# ============================================================================
# Chains by location
# ============================================================================

# Recursive bisection across the longer side gives regions whose counts
# differ by at most one flop.
proc bisect {items parts} {
    if {$parts == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set low_parts [expr {$parts / 2}]
    set cut [expr {round(double([llength $items]) * $low_parts / $parts)}]
    concat [bisect [lrange $sorted 0 $cut-1] $low_parts] \
           [bisect [lrange $sorted $cut end] [expr {$parts - $low_parts}]]
}

# Bands of fixed height from the north, run alternately west and east. The
# last band runs toward end_x.
proc serpentine {items band end_x} {
    if {![llength $items]} {
        return {}
    }
    set y1 [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]]
    set last [expr {($y1 - [tcl::mathfunc::min {*}[lmap item $items {lindex $item 2}]]) / $band}]
    set xs [lmap item $items {lindex $item 1}]
    set east_last [expr {$end_x >= [tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set keyed {}
    foreach item $items {
        set row [expr {($y1 - [lindex $item 2]) / $band}]
        set x [lindex $item 1]
        set east [expr {(($last - $row) % 2 == 0) == $east_last}]
        lappend keyed [list $row [expr {$east ? $x : -$x}] [lindex $item 0]]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set band [expr {round($scan_band_height * $dbu)}]
set regions [bisect $flops $scan_chain_count]

# Regions are numbered by the x of their centre, so that chain i lies over
# its own scan pins on the south edge.
set ranked {}
foreach region $regions {
    set xs [lmap item $region {lindex $item 1}]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $region]
}
set regions [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]

# A chain runs from north to south and ends near its scan_out pin, because
# the functional mode gives scan_out half a clk period. The reg_clk flops,
# which lie along the north edge, come first, so that a chain crosses
# between the clocks at most once.
set chains {}
foreach region $regions {
    set end_x [lindex [port_centre "scan_out\[[llength $chains]\]"] 0]
    set core_flops {}
    set register_flops {}
    foreach item $region {
        if {[dict get $flop_clock [[lindex $item 0] getName]] eq "clk"} {
            lappend core_flops $item
        } else {
            lappend register_flops $item
        }
    }
    set order [concat [serpentine $register_flops $band $end_x] [serpentine $core_flops $band $end_x]]

    # A chain must not end on a reset synchronizer's first stage, so such a
    # last flop changes place with the one before it in its own clock.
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
# Stitch
# ============================================================================

# The kit's scan flops have only QN, so every stage inverts the shifted bit.
set lockup_master [master_of $scan_lockup_master]
set core_clock    [[$block findBTerm clk] getNet]
set register_clock [[$block findBTerm reg_clk] getNet]
set scan_out_ties {}

set records {}
set lockups 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set chain [lindex $chains $index]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous_clock [dict get $flop_clock [[lindex $chain 0] getName]]
    set position 0
    foreach flop $chain {
        set clock [dict get $flop_clock [$flop getName]]

        # Lockup latch, open while the launching clock is low
        if {$clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
            set latched [odb::dbNet_create $block "scan_lockup_out_$index"]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $latched
            [$latch findITerm CLK] connect [expr {$previous_clock eq "clk" ? $core_clock : $register_clock}]
            place_near $latch {*}[centre $flop]
            lappend records [list $index $position [$latch getName] $previous_clock Q]
            incr position
            incr lockups
            set previous $latched
            set previous_clock $clock
        }

        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_out_of_[$flop getId]"]
            [$flop findITerm QN] connect $previous
        }
        lappend records [list $index $position [$flop getName] $clock QN]
        incr position
    }

    # scan_out keeps the buffer that synthesis put at the port, which took a
    # constant until now.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "scan_out\[$index\] has no buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {$tie_net ne "NULL"} {
        dict set scan_out_ties [$tie_net getName] $tie_net
    }
}

# Constant drivers left without loads
foreach tie_net [dict values $scan_out_ties] {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach inst $drivers {
            puts "removed constant driver [$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $tie_net
    }
}
puts "stitched $scan_chain_count chains with $lockups lockup latches"

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches must meet a buffer, not logic. Clock ports are
# left to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master

set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk reg_clk} || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend bare [$bterm getName]
            break
        }
    }
}
if {[llength $bare]} {
    puts "ports without a buffer: [lrange $bare 0 19]"
    error "[llength $bare] ports meet logic with no buffer"
}

# ============================================================================
# Scan enable tree
# ============================================================================

# The buffers that repair left on scan_en are taken out, and the enable pins
# get a tree clustered by location, leaves first.
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
set sinks {}
set old_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
}

# Every enable pin must see scan_en itself, not its complement.
proc inversions {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne $::enable_net} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
            incr count
        }
        set net [[$driver findITerm A] getNet]
    }
    return $count
}
foreach iterm $sinks {
    if {[inversions $iterm] % 2} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
    }
}

set old_nets {}
foreach inst $old_buffers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_nets [$iterm getNet]
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "scan enable: [llength $sinks] pins, [llength $old_buffers] old buffers removed"

proc iterm_centre {iterm} {
    centre [$iterm getInst]
}

set enable_master [master_of $scan_enable_master]
set level 0
set loads [lmap iterm $sinks {list $iterm {*}[iterm_centre $iterm]}]
set groups_wanted [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
    set parts 1
    while {$parts < $groups_wanted} {
        set parts [expr {$parts * 2}]
    }
    set next {}
    set group_index 0
    foreach group [bisect $loads $parts] {
        if {![llength $group]} {
            continue
        }
        set name "scan_enable_buffer_${level}_$group_index"
        set buffer [odb::dbInst_create $block $enable_master $name]
        set net [odb::dbNet_create $block "scan_enable_${level}_$group_index"]
        [$buffer findITerm Y] connect $net
        foreach load $group {
            [lindex $load 0] connect $net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        place_near $buffer $x $y
        lappend next [list [$buffer findITerm A] $x $y]
        incr group_index
        incr buffers
    }
    puts "scan enable level $level: $group_index buffers"
    set loads $next
    set groups_wanted [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]
    incr level
}
foreach load $loads {
    [lindex $load 0] connect $enable_net
}
puts "scan enable tree: $buffers buffers in $level levels"

# ============================================================================
# Legalization and repair
# ============================================================================

global_connect
estimate_parasitics -placement
repair_design

set padded [apply_padding]
detailed_placement
check_placement -verbose
set padding_faults [check_padding $padded]
if {[llength $padding_faults]} {
    puts "padding faults:\n  [join [lrange $padding_faults 0 19] "\n  "]"
    error "[llength $padding_faults] cells stand in padding sites"
}

# ============================================================================
# Checks
# ============================================================================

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

check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/8_1_stitch_check_setup.rpt

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/8_1_stitch_setup.rpt
report_checks -path_delay max -from [get_ports scan_en] -digits 1 > $reports/8_1_stitch_scan_enable.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_1_stitch_electrical.rpt

puts "setup at the slow corner:"
report_wns -digits 1
report_tns -digits 1
report_design_area

# ============================================================================
# Chain order
# ============================================================================

# One line for each cell, in shift order from scan_in[chain]: the cell, its
# clock and the output that feeds the next cell.
set fh [open $layout_dir/scan_chains.txt w]
puts $fh [format "%-5s %-8s %-8s %-6s %s" chain position clock output cell]
foreach record $records {
    lassign $record chain position cell clock output
    puts $fh [format "%-5d %-8d %-8s %-6s %s" $chain $position $clock $output [string map {\\ {}} $cell]]
}
close $fh

write_db      $layout_dir/8_1_stitch.odb
write_def     $layout_dir/8_1_stitch.def
write_verilog $layout_dir/8_1_stitch.v
