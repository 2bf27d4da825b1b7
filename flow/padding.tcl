# ----------------------------------------------------------------------------
# padding.tcl: cell padding applied before each legalization
# ----------------------------------------------------------------------------

# Padding goes by master, so it is set again before every legalization to
# cover the masters that the tree, repair and scan have brought in since.
proc apply_padding {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set padded {}
    foreach cell [all_registers -cells] {
        set master [$db findMaster [get_property $cell ref_name]]
        if {![$master isBlock]} {
            dict set padded [$master getName] 1
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $padded [$master getName]]} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= $::pad_pin_count} {
            dict set padded [$master getName] 1
        }
    }

    set padded [lsort [dict keys $padded]]
    set_placement_padding -masters $padded -left $::pad_sites -right $::pad_sites
    puts "padding: [llength $padded] masters"
    return $padded
}

# A padded cell may have only filler in the sites on either side, so every
# gap between it and the next cell in its row that is not filler (decaps
# included) is counted.
proc check_padding {padded} {
    set block [ord::get_db_block]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set least [expr {$::pad_sites * $site_width}]

    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match "FILLER*" [$master getName]] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] \
            [expr {[$master getName] in $padded}] [$inst getName]]
    }

    set faults {}
    dict for {y cells} $rows {
        set previous {}
        foreach cell [lsort -integer -index 0 $cells] {
            if {[llength $previous]} {
                lassign $previous x0 x1 padded_before name_before
                lassign $cell x0_next x1_next padded_next name_next
                if {($padded_before || $padded_next) && $x0_next - $x1 < $least} {
                    lappend faults "$name_before and $name_next at y [expr {double($y) / [$block getDbUnitsPerMicron]}]"
                }
            }
            set previous $cell
        }
    }
    return $faults
}

# Decaps are not filler, so those that reach into a padding site are taken
# out again and the gap is left to the filler.
proc clear_padding_sites {padded} {
    set block [ord::get_db_block]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set least [expr {$::pad_sites * $site_width}]

    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst \
            [expr {[$master getName] in $padded}] [expr {[$master getType] eq "CORE_SPACER"}]]
    }

    set cleared {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells $index-1] x0 x1 inst padded_before spacer_before
            lassign [lindex $cells $index] x0_next x1_next inst_next padded_next spacer_next
            if {$x0_next - $x1 >= $least} {
                continue
            }
            if {$padded_before && $spacer_next} {
                dict set cleared [$inst_next getName] $inst_next
            }
            if {$padded_next && $spacer_before} {
                dict set cleared [$inst getName] $inst
            }
        }
    }
    foreach inst [dict values $cleared] {
        odb::dbInst_destroy $inst
    }
    return [dict size $cleared]
}
