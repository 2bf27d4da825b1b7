# ----------------------------------------------------------------------------
# spares.tcl: spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/6_tracks.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set site_width [[lindex [$block getRows] 0] getSpacing]

# ============================================================================
# Taken spans by row
# ============================================================================

# Every placed instance (macros with their halo, taps and end caps) and the
# fuse keep-out take their span in each row that they cross. A spare keeps
# one free site on either side, as padding asks of flops and wide cells.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    } else {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            lappend taken [list $x0 $x1]
        }
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $taken]
}

proc span_free {taken x0 x1} {
    foreach span $taken {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return 0
        }
    }
    return 1
}

# ============================================================================
# Cluster content
# ============================================================================

set cluster {}
foreach {kind master_name count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster $kind$index $master_name
    }
}
lappend cluster tielo $spare_tie_low tiehi $spare_tie_high

# Neighbours in a cluster stand two sites apart, since the padding of each
# takes one. The ends are unpadded cells with a free site outside.
set gap [expr {2 * $pad_sites * $site_width}]
set cluster_width [expr {2 * $pad_sites * $site_width - $gap}]
foreach {name master_name} $cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare master $master_name is not in the libraries"
    }
    incr cluster_width [expr {[$master getWidth] + $gap}]
}

# ============================================================================
# Cluster places
# ============================================================================

# Each lattice point takes the free span of its width in the nearest row,
# searched outward from the point.
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set clock_net [[$block findBTerm clk] getNet]

# Nearest free span of the cluster's width to a point, searched outward in
# every row: distance, row and west end
proc find_span {target_x target_y} {
    global rows site_width cluster_width
    set best {}
    foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 ry1 taken
        set start [expr {$rx0 + (($target_x - $cluster_width / 2 - $rx0) / $site_width) * $site_width}]
        for {set step 0} {$step < 4000} {incr step} {
            set shift [expr {(($step + 1) / 2) * $site_width * ($step % 2 ? 1 : -1)}]
            set x0 [expr {$start + $shift}]
            set x1 [expr {$x0 + $cluster_width}]
            if {$x0 < $rx0 || $x1 > $rx1} {
                continue
            }
            if {[span_free $taken $x0 $x1]} {
                set distance [expr {abs($x0 + $cluster_width / 2 - $target_x) + abs(($ry0 + $ry1) / 2 - $target_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $x0]
                }
                break
            }
        }
    }
    return $best
}

# The cluster's cells in a row from its west end, with their ties and nets
proc place_cluster {name_root row x0} {
    global block db cluster gap pad_sites site_width clock_net rows cluster_width
    global spare_tie_low spare_tie_high clusters

    set ry0 [[$row getBBox] yMin]
    set orient [$row getOrient]
    set low_net  [odb::dbNet_create $block "${name_root}low"]
    set high_net [odb::dbNet_create $block "${name_root}high"]

    set x [expr {$x0 + $pad_sites * $site_width}]
    set made {}
    foreach {name master_name} $cluster {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "$name_root$name"]
        $inst setOrient $orient
        $inst setLocation $x $ry0
        $inst setPlacementStatus FIRM
        lappend made $inst
        incr x [expr {[$master getWidth] + $gap}]
    }

    # Inputs low but the flops' set, which is held high, and their clock,
    # which is the clk net so that the tree times them like the rest.
    # Outputs stay open.
    foreach inst $made {
        set master_name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {[$iterm isOutputSignal]} {
                if {$master_name eq $spare_tie_low} {
                    $iterm connect $low_net
                } elseif {$master_name eq $spare_tie_high} {
                    $iterm connect $high_net
                }
                continue
            }
            if {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin eq "SETN"} {
                $iterm connect $high_net
            } else {
                $iterm connect $low_net
            }
        }
    }
    foreach inst $made {
        $inst setDoNotTouch 1
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1

    # The span is taken for the clusters that follow.
    set index [lsearch -index 0 $rows $row]
    set entry [lindex $rows $index]
    lset entry 5 [concat [lindex $entry 5] [list [list $x0 [expr {$x0 + $cluster_width}]]]]
    lset rows $index $entry

    set cells {}
    foreach inst $made {
        set box [$inst getBBox]
        lappend cells [regsub {\d+$} [string range [$inst getName] [string length $name_root] end] {}] \
            [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend clusters [list $cells [expr {($ry0 + [[$row getBBox] yMax]) / 2}]]
    puts [format "spare cluster %s at (%.3f %.3f) %s" [string trimright $name_root _] \
        [expr {double($x0) / $::dbu}] [expr {double($ry0) / $::dbu}] $orient]
}

set clusters {}
for {set lattice_row 0} {$lattice_row < $spare_rows} {incr lattice_row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set target_x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
        set target_y [expr {round($core_y0 + ($lattice_row + 0.5) * $pitch_y)}]
        set best [find_span $target_x $target_y]
        if {$best eq ""} {
            error "no free span for the spare cluster at lattice point $column, $lattice_row"
        }
        place_cluster "${spare_prefix}r${lattice_row}c${column}_" [lindex $best 1] [lindex $best 2]
    }
}

# ============================================================================
# Reach
# ============================================================================

# A lattice point on a macro or the keep-out moves its cluster away, and can
# leave corners out of reach. Every point of the core outside the keep-out,
# on a 2 um grid, is held to the reach from the nearest cell of each kind,
# and a cluster is added at the worst point until all are within it.
set keepout_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set sample [expr {2 * $dbu}]
set reach [expr {$spare_reach * $dbu}]

set points {}
for {set py [expr {$core_y0 + $sample / 2}]} {$py < [$core yMax]} {incr py $sample} {
    for {set px [expr {$core_x0 + $sample / 2}]} {$px < [$core xMax]} {incr px $sample} {
        if {$px <= $keepout_x0 || $py <= $keepout_y0} {
            lappend points $px $py
        }
    }
}
set point_count [expr {[llength $points] / 2}]
set kinds [lsort -unique [dict keys [lindex $clusters 0 0]]]
foreach kind $kinds {
    set nearest($kind) [lrepeat $point_count Inf]
}

proc take_cluster {cluster} {
    global points nearest
    lassign $cluster cells y
    foreach {kind x} $cells {
        set distances $nearest($kind)
        set index 0
        foreach {px py} $points {
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < [lindex $distances $index]} {
                lset distances $index $distance
            }
            incr index
        }
        set nearest($kind) $distances
    }
}

proc worst_point {} {
    global points nearest kinds point_count
    set worst {0 0 -1}
    for {set index 0} {$index < $point_count} {incr index} {
        set distance 0
        foreach kind $kinds {
            set distance [expr {max($distance, [lindex $nearest($kind) $index])}]
        }
        if {$distance > [lindex $worst 2]} {
            set worst [list [lindex $points [expr {2 * $index}]] [lindex $points [expr {2 * $index + 1}]] $distance]
        }
    }
    return $worst
}

foreach placed_cluster $clusters {
    take_cluster $placed_cluster
}

set added 0
while {1} {
    lassign [worst_point] worst_x worst_y worst_distance
    puts [format "spare reach: worst point (%.1f %.1f) %.1f um from the nearest cell of a kind" \
        [expr {double($worst_x) / $dbu}] [expr {double($worst_y) / $dbu}] [expr {$worst_distance / $dbu}]]
    if {$worst_distance <= $reach} {
        break
    }
    if {$added >= $spare_fill_limit} {
        error "spare clusters still out of reach after $added added clusters"
    }
    set best [find_span $worst_x $worst_y]
    if {$best eq ""} {
        error "no free span for a spare cluster near the worst point"
    }
    place_cluster "${spare_prefix}f${added}_" [lindex $best 1] [lindex $best 2]
    take_cluster [lindex $clusters end]
    incr added
}
set placed [llength $clusters]

set cell_count [expr {[llength $cluster] / 2}]
puts "spares: $placed clusters of $cell_count cells, [expr {$placed * $cell_count}] cells"

write_db  $layout_dir/6_spares.odb
write_def $layout_dir/6_spares.def
