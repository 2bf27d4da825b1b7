# ----------------------------------------------------------------------------
# eco_room.tcl: room for new cells in filled rows
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Rows and the cells in them, leaving out the cells that are to be placed
proc room_map {movable} {
    set block [ord::get_db_block]
    set ::room_site   [[lindex [$block getRows] 0] getSpacing]
    set ::room_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::room_removed {}

    set ::room_segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::room_segments [$box yMin] \
            [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
    }

    set ::room_occupied {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [dict exists $movable [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set kind [expr {[$master getType] eq "CORE_SPACER" ? "spacer" : "cell"}]
        dict lappend ::room_occupied [$box yMin] [list [$box xMin] [$box xMax] $kind $inst]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        dict for {y segments} $::room_segments {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend ::room_occupied $y [list [$box xMin] [$box xMax] cell NULL]
            }
        }
    }
}

# Runs of a row segment free of cells, as {x0 x1 spacers}
proc room_runs {y segment} {
    lassign $segment x0 x1
    set blockers {}
    set spacers {}
    if {[dict exists $::room_occupied $y]} {
        foreach item [dict get $::room_occupied $y] {
            lassign $item a b kind inst
            if {$b <= $x0 || $a >= $x1} {
                continue
            }
            if {$kind eq "cell"} {
                lappend blockers [list $a $b]
            } else {
                lappend spacers $item
            }
        }
    }
    set runs {}
    set start $x0
    foreach blocker [lsort -integer -index 0 $blockers] {
        lassign $blocker a b
        if {$a > $start} {
            lappend runs [list $start $a]
        }
        set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
        lappend runs [list $start $x1]
    }
    set result {}
    foreach run $runs {
        lassign $run a b
        set inside {}
        foreach item $spacers {
            if {[lindex $item 1] > $a && [lindex $item 0] < $b} {
                lappend inside $item
            }
        }
        lappend result [list $a $b $inside]
    }
    return $result
}

# Every site of a filled row holds a cell, filler or decap, so a new cell
# takes the place of filler and decaps: the nearest run of them that holds
# it with one site to spare on either side, two for a padded cell. The
# legalizer counts filler in a padding site as a cell, so a padded new cell
# clears its padding sites as well, and the fill step fills them again. A
# site costs its distance from target plus ten sites for each filler or
# decap removed, since each is a cell removed and another added.
proc room_place {inst target padded} {
    lassign $target target_x target_y
    set master    [$inst getMaster]
    set width     [$master getWidth]
    set is_padded [expr {[$master getName] in $padded}]
    set margin    [expr {$is_padded ? 2 * $::room_site : $::room_site}]
    set reach     [expr {$is_padded ? $::room_site : 0}]
    set best {}
    set best_cost ""
    set window 8
    while {![llength $best]} {
        dict for {y segments} $::room_segments {
            set dy [expr {abs($y + $::room_height / 2 - $target_y)}]
            if {$dy > $window * $::room_height} {
                continue
            }
            foreach segment $segments {
                lassign $segment x0 x1 orient origin
                foreach run [room_runs $y $segment] {
                    lassign $run a b spacers
                    set low  [expr {$a + $margin}]
                    set high [expr {$b - $margin - $width}]
                    if {$high < $low} {
                        continue
                    }
                    set x [expr {min(max($target_x - $width / 2, $low), $high)}]
                    set x [expr {$origin + (($x - $origin) / $::room_site) * $::room_site}]
                    if {$x < $low} {
                        incr x $::room_site
                    }
                    if {$x > $high} {
                        continue
                    }
                    set removed {}
                    foreach item $spacers {
                        lassign $item s0 s1 kind spacer
                        if {$s1 > $x - $reach && $s0 < $x + $width + $reach} {
                            lappend removed $spacer
                        }
                    }
                    set cost [expr {abs($x + $width / 2 - $target_x) + $dy + [llength $removed] * 10 * $::room_site}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best_cost $cost
                        set best [list $x $y $orient $removed]
                    }
                }
            }
        }
        set window [expr {$window * 2}]
        if {$window > 512} {
            error "no room for [$inst getName] near $target"
        }
    }

    lassign $best x y orient removed
    foreach spacer $removed {
        set box [$spacer getBBox]
        set items [dict get $::room_occupied [$box yMin]]
        set index [lsearch -exact -index 3 $items $spacer]
        dict set ::room_occupied [$box yMin] [lreplace $items $index $index]
        lappend ::room_removed [$spacer getName]
        odb::dbInst_destroy $spacer
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::room_occupied $y [list $x [expr {$x + $width}] cell $inst]
}

# Places the cells widest first, while the rows near their targets are free.
# targets is a dict of instance name and {x y}.
proc room_place_all {insts targets padded} {
    set order {}
    foreach inst $insts {
        lappend order [list [[$inst getMaster] getWidth] [$inst getName] $inst]
    }
    foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $order]] {
        set inst [lindex $entry 2]
        room_place $inst [dict get $targets [$inst getName]] $padded
    }
}

# Legalization with every cell locked that is not in movable; fixed and
# locked cells keep their status.
proc legalize_new {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
}

proc placement_snapshot {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# Cells of a snapshot that moved or changed master, leaving out those named
# in ignored
proc moved_cells {before ignored} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![dict exists $ignored $name] && [dict get $before $name] ne \
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    return $moved
}

# Pins of every signal net, to find the nets that an edit changed
proc net_snapshot {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Nets that are new or whose pins differ from a snapshot
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_snapshot] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed [[ord::get_db_block] findNet $name]
        }
    }
    return $changed
}
