# ----------------------------------------------------------------------------
# pdn.tcl: rails, M5 straps, M8 and M9 mesh
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/4_pins.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap grid
# ============================================================================

# Via stacks from M5 to M8 must land only on free tracks of M6 and M7. The
# middle free track of every group of four (k mod 4 = 1) is the centre line
# of each M5 strap (on M7's grid) and of each M8 stripe (on M6's grid), and
# the pitches are whole groups.
proc middle_free_track {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set phase [expr {($::reserve_phase + 2) % $::reserve_period}]
    return [expr {double([lindex $tracks $phase]) / $::dbu}]
}

set group_m7 [expr {$reserve_period * [[$tech findLayer M7] getPitch]}]
set group_m6 [expr {$reserve_period * [[$tech findLayer M6] getPitch]}]
foreach {name pitch group} [list m5_strap_pitch $m5_strap_pitch $group_m7 m8_stripe_pitch $m8_stripe_pitch $group_m6] {
    if {round($pitch * $dbu / 2) % $group} {
        error "half of $name $pitch is not a whole number of reserved-track groups"
    }
}

# Offsets give the first strap's centre line from the core's corner. Power
# and ground straps of a layer stand half a pitch apart, each on a middle
# free track.
proc strap_offset {layer_name width origin} {
    set centre [middle_free_track $layer_name]
    set group  [expr {$::reserve_period * double([[$::tech findLayer $layer_name] getPitch]) / $::dbu}]
    while {$centre < $origin + $width / 2} {
        set centre [expr {$centre + $group}]
    }
    expr {$centre - $origin}
}

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set m5_offset [strap_offset M7 $m5_strap_width $core_x0]
set m8_offset [strap_offset M6 $m8_stripe_width $core_y0]
set m5_spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}]
set m8_spacing [expr {$m8_stripe_pitch / 2 - $m8_stripe_width}]
set m9_spacing [expr {$m9_stripe_pitch / 2 - $m9_stripe_width}]

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_spacing \
    -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_stripe_width -spacing $m8_spacing \
    -pitch $m8_stripe_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_stripe_width -spacing $m9_spacing \
    -pitch $m9_stripe_pitch -offset [expr {$m9_stripe_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows $stack_cuts -max_columns $stack_cuts \
    -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ============================================================================
# Macro grid
# ============================================================================

# The core's M5 straps run over every macro (which blocks M1 to M4 only) and
# join its M4 supply stripes here.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ============================================================================
# Stacks off the free tracks
# ============================================================================

# Where an M5 strap ends inside an M8 stripe (at the north-east keepout),
# pdngen centres the stack on the shortened overlap, which can put its M6
# pads on a reserved track. Those stacks and their M6 patches are removed,
# and the straps keep their other stacks.
set m6_layer   [$tech findLayer M6]
set m6_grid    [$block findTrackGrid $m6_layer]
set m6_half    [expr {[$m6_layer getWidth] / 2}]
set m6_blocked {}
set index 0
foreach track [$m6_grid getGridY] {
    if {$index % $reserve_period == $reserve_phase} {
        lappend m6_blocked [expr {$track - $m6_half}] [expr {$track + $m6_half}]
    }
    incr index
}

proc on_reserved_m6 {y_low y_high} {
    foreach {low high} $::m6_blocked {
        if {$y_low < $high && $y_high > $low} {
            return 1
        }
    }
    return 0
}

set stack_layers {M5 M6 M7}
set removed 0
foreach net_name {VDD VSS} {
    set swires [[$block findNet $net_name] getSWires]
    set faulty {}
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getName] eq "M6" && \
                            [on_reserved_m6 [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]} {
                        lappend faulty "$x $y"
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "M6" && [on_reserved_m6 [$box yMin] [$box yMax]]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set in_stack [expr {[[$via getBottomLayer] getName] in $stack_layers}]
            } else {
                set in_stack [expr {[[$box getTechLayer] getName] in {M6 M7}}]
            }
            if {!$in_stack} {
                continue
            }
            foreach point $faulty {
                lassign $point x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "stacks off the free tracks: $removed shapes removed"

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

# Every macro's M4 supply stripes must carry vias from the M5 straps.
set unreached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                lassign [$shape getViaXY] x y
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    incr vias
                }
            }
        }
        if {$vias == 0} {
            lappend unreached "[$inst getName] $net_name"
        }
    }
}
if {[llength $unreached]} {
    error "macro supply pins without a via from the grid: $unreached"
}

write_db  $layout_dir/5_pdn.odb
write_def $layout_dir/5_pdn.def
