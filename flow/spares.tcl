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
set placed 0

for {set lattice_row 0} {$lattice_row < $spare_rows} {incr lattice_row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set target_x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
        set target_y [expr {round($core_y0 + ($lattice_row + 0.5) * $pitch_y)}]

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
        if {$best eq ""} {
            error "no free span for the spare cluster at lattice point $column, $lattice_row"
        }
        lassign $best distance row x0
        set ry0 [[$row getBBox] yMin]
        set orient [$row getOrient]
        set name_root "${spare_prefix}r${lattice_row}c${column}_"

        # Ties and their nets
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
        incr placed
        puts [format "spare cluster %s at (%.3f %.3f) %s, %.1f um from its lattice point" \
            [string trimright $name_root _] [expr {double($x0) / $dbu}] [expr {double($ry0) / $dbu}] \
            $orient [expr {double($distance) / $dbu}]]
    }
}

set cell_count [expr {[llength $cluster] / 2}]
puts "spares: $placed clusters of $cell_count cells, [expr {$placed * $cell_count}] cells"

write_db  $layout_dir/6_spares.odb
write_def $layout_dir/6_spares.def
