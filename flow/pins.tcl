# ----------------------------------------------------------------------------
# pins.tcl: port pins by edge and byte lane
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/3_macros.odb

# Pins are centred on the die edge and pulled in by half their length, which
# is reported once for every pin.
suppress_message PPL 70

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ============================================================================
# Track lookup
# ============================================================================

# Free tracks of a layer across its direction (y for horizontal layers, x
# for vertical ones). Reserved tracks of M6 and M7 are left out.
proc free_tracks {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set free {}
    set index 0
    foreach track $tracks {
        if {$layer_name ni $::reserve_layers || $index % $::reserve_period != $::reserve_phase} {
            lappend free [expr {double($track) / $::dbu}]
        }
        incr index
    }
    return $free
}

foreach layer [concat $pin_layers_we $pin_layers_ns] {
    set tracks($layer) [free_tracks $layer]
}

# Spreads the pins evenly over [low, high] along an edge, in order, and
# alternates the two layers. Each pin goes to the nearest unused track.
proc place_edge {edge pins low high layers} {
    global tracks used die_width die_height
    set count [llength $pins]
    set pitch [expr {($high - $low) / $count}]
    set index 0
    foreach pin $pins {
        set layer  [lindex $layers [expr {$index % 2}]]
        set target [expr {$low + ($index + 0.5) * $pitch}]
        set best ""
        foreach track $tracks($layer) {
            if {[info exists used($layer,$edge,$track)]} {
                continue
            }
            if {$best eq "" || abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        set used($layer,$edge,$best) 1
        switch $edge {
            west  { set location [list 0 $best] }
            east  { set location [list $die_width $best] }
            south { set location [list $best 0] }
            north { set location [list $best $die_height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Box in microns of the macros whose flattened name matches a pattern
proc macro_span {pattern} {
    set x0 {}
    set x1 {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend x0 [[$inst getBBox] xMin]
            lappend x1 [[$inst getBBox] xMax]
        }
    }
    list [expr {double([tcl::mathfunc::min {*}$x0]) / $::dbu}] [expr {double([tcl::mathfunc::max {*}$x1]) / $::dbu}]
}

set keepout_edge_x [expr {$die_width - $keepout_size - $pin_edge_margin}]
set keepout_edge_y [expr {$die_height - $keepout_size - $pin_edge_margin}]

# ============================================================================
# West and east: streams by byte lane
# ============================================================================

# Both edges use one span and one order, so byte lane b of src_tdata and
# dst_tdata lands at the same height. The span stops below the keep-out on
# the east edge and is kept on the west edge for that reason.
foreach {edge prefix} {west src east dst} {
    set pins [list ${prefix}_tlast ${prefix}_tvalid ${prefix}_tready]
    for {set lane 0} {$lane < 64} {incr lane} {
        for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
            lappend pins "${prefix}_tdata\[$bit\]"
        }
        lappend pins "${prefix}_tkeep\[$lane\]"
    }
    place_edge $edge $pins $pin_edge_margin $keepout_edge_y $pin_layers_we
}

# ============================================================================
# North: length load over the table, registers west of the keep-out
# ============================================================================

lassign [macro_span $table_pattern] table_x0 table_x1
lassign [macro_span $buffer_pattern] array_x0 array_x1

# The length-load pins start a little west of the table, over the planner.
set length_pins  [concat [bus len_data 128] len_valid len_ready]
set length_start [expr {max($pin_edge_margin, $table_x0 - 10.0)}]
place_edge north $length_pins $length_start $array_x0 $pin_layers_ns

set register_pins [list reg_clk reg_rst_n]
foreach {channel signals} {
    aw {awaddr:12 awvalid awready}
    w  {wdata:32 wstrb:4 wvalid wready}
    b  {bresp:2 bvalid bready}
    ar {araddr:12 arvalid arready}
    r  {rdata:32 rresp:2 rvalid rready}
} {
    foreach signal $signals {
        lassign [split $signal :] signal width
        if {$width eq ""} {
            lappend register_pins axil_$signal
        } else {
            lappend register_pins {*}[bus axil_$signal $width]
        }
    }
}
place_edge north $register_pins $array_x0 $keepout_edge_x $pin_layers_ns

# ============================================================================
# South: clock, resets and scan in the middle, mapping updates at the queue
# ============================================================================

set middle_pins [concat [bus scan_in 16] scan_en rst_n clk scan_mode [bus scan_out 16]]
set middle_half [expr {0.5 * [llength $middle_pins]}]
set middle_x0   [expr {0.5 * $die_width - $middle_half}]
set middle_x1   [expr {0.5 * $die_width + $middle_half}]
place_edge south $middle_pins $middle_x0 $middle_x1 $pin_layers_ns

lassign [macro_span $queue_pattern] queue_x0 queue_x1
set map_pins [concat [bus map_data 64] map_valid map_ready]
place_edge south $map_pins $queue_x0 [expr {min($queue_x1, $middle_x0 - 1.0)}] $pin_layers_ns

# ============================================================================
# Checks
# ============================================================================

set faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend faults "$name has no place"
        continue
    }
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$x > $die_width - $keepout_size && $y > $die_height - $keepout_size} {
        lappend faults "$name lies at the fuse keep-out"
    }
}
if {[llength $faults]} {
    puts "pin faults:\n  [join [lrange $faults 0 19] "\n  "]"
    error "[llength $faults] pin faults"
}

write_db  $layout_dir/4_pins.odb
write_def $layout_dir/4_pins.def
