# ----------------------------------------------------------------------------
# tracks.tcl: every fourth M6 and M7 track kept for the chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/5_pdn.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ============================================================================
# Reserved tracks
# ============================================================================

# Each blockage is one wire wide and centred on its track, over the whole
# die, so the router keeps its own spacing to it as to any wire.
set reserved {}
foreach layer_name $reserve_layers {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set half  [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set index 0
    set count 0
    foreach track $tracks {
        if {$index % $reserve_period == $reserve_phase} {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set box [list [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]]
            } else {
                set box [list [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]]
            }
            odb::dbObstruction_create $block $layer {*}$box
            lappend reserved $layer_name [expr {$track - $half}] [expr {$track + $half}]
            incr count
        }
        incr index
    }
    puts "reserved tracks: $count of [llength $tracks] on $layer_name"
}

# ============================================================================
# Checks
# ============================================================================

# No supply shape, via pad or pin may lie on a reserved track.
proc reserved_hit {layer_name low high} {
    foreach {layer track_low track_high} $::reserved {
        if {$layer eq $layer_name && $low < $track_high && $high > $track_low} {
            return 1
        }
    }
    return 0
}

proc across {layer_name x0 y0 x1 y1} {
    if {[[$::tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
        return [list $y0 $y1]
    }
    return [list $x0 $x1]
}

set faults {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    set layer_name [[$shape getTechLayer] getName]
                    if {$layer_name in $reserve_layers && [reserved_hit $layer_name {*}[across $layer_name \
                            [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]]} {
                        lappend faults "[$net getName] via at ($x $y) on $layer_name"
                    }
                }
            } else {
                set layer_name [[$box getTechLayer] getName]
                if {$layer_name in $reserve_layers && [reserved_hit $layer_name {*}[across $layer_name \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                    lappend faults "[$net getName] wire on $layer_name at [$box xMin] [$box yMin]"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name in $reserve_layers && [reserved_hit $layer_name {*}[across $layer_name \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                lappend faults "pin [$bterm getName] on $layer_name"
            }
        }
    }
}
if {[llength $faults]} {
    puts "shapes on reserved tracks:\n  [join [lrange $faults 0 19] "\n  "]"
    error "[llength $faults] shapes lie on reserved tracks"
}

write_db  $layout_dir/6_tracks.odb
write_def $layout_dir/6_tracks.def
