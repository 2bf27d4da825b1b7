# ----------------------------------------------------------------------------
# wide_sram_macros.tcl: 256x128 macro placement and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/2_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step       [expr {round($outline_step * $dbu)}]

# ============================================================================
# Macros by query
# ============================================================================

set buffers {}
set tables  {}
set queues  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set master_name [$master getName]
    if {$master_name eq $buffer_master && [regexp $buffer_pattern $name -> pair page]} {
        dict set buffers $pair [lsearch -exact $buffer_pages $page] $inst
    } elseif {$master_name eq $table_master && [regexp $table_pattern $name -> index]} {
        dict set tables $index $inst
    } elseif {$master_name eq $queue_master && [regexp $queue_pattern $name -> index]} {
        dict set queues $index $inst
    } else {
        error "macro $name ($master_name) belongs to no group of the floorplan"
    }
}

set buffer_count 0
dict for {pair pages} $buffers {
    incr buffer_count [dict size $pages]
}
if {$buffer_count != 8 || [dict size $buffers] != 4 || [dict size $tables] != 2 || [dict size $queues] != 2} {
    error "expected 4 pairs of 2 buffer macros, 2 table and 2 queue macros;\
           found $buffer_count buffer, [dict size $tables] table, [dict size $queues] queue"
}

# ============================================================================
# Geometry
# ============================================================================

proc on_grid {value origin pitch} {
    expr {$origin + (($value - $origin) / $pitch) * $pitch}
}

set sram_master  [[dict get $buffers 0 0] getMaster]
set sram_width   [$sram_master getWidth]
set sram_height  [$sram_master getHeight]
set queue_sram   [[[dict get $queues 0] getMaster] getWidth]

# A facing pair is the mirrored macro, the shared channel, then the macro
# in R0. The east macro sits on the site grid, which sets the channel.
set channel      [expr {round($pair_channel * $dbu)}]
set east_offset  [expr {(($sram_width + $channel + $site_width - 1) / $site_width) * $site_width}]
set pair_width   [expr {$east_offset + $sram_width}]
set queue_offset [expr {(($queue_sram + $channel + $site_width - 1) / $site_width) * $site_width}]
set queue_width  [expr {$queue_offset + $queue_sram}]

set back_gap     [expr {round($array_back_gap * $dbu)}]
set row_pitch    [expr {(($sram_height + round($array_row_gap * $dbu) + $step - 1) / $step) * $step}]
set array_width  [expr {2 * $pair_width + $back_gap}]
set array_height [expr {$row_pitch + $sram_height}]

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# ============================================================================
# Packing buffer: 2 x 4 array east of centre
# ============================================================================

# Row j holds pairs 2j (west) and 2j+1 (east), pair 0 to the south like the
# byte lanes of the streams. Page a faces page b of the same pair across the
# channel of their shared write word, page a to the west by the aligner. The
# strip east of the array keeps the drain's output registers and the array
# clear of the fuse keep-out.
set array_x1 [expr {[$die xMax] - round($east_strip * $dbu)}]
set array_x0 [on_grid [expr {$array_x1 - $array_width}] $core_x0 $site_width]
set array_y0 [on_grid [expr {$core_y0 + ($core_y1 - $core_y0 - $array_height) / 2}] $core_y0 $step]

set placements {}
for {set row 0} {$row < 2} {incr row} {
    set y [expr {$array_y0 + $row * $row_pitch}]
    foreach column {0 1} {
        set pair [expr {2 * $row + $column}]
        set x [on_grid [expr {$array_x0 + $column * ($pair_width + $back_gap)}] $core_x0 $site_width]
        lappend placements [dict get $buffers $pair 0] $x $y MY
        lappend placements [dict get $buffers $pair 1] [expr {$x + $east_offset}] $y R0
    }
}

# ============================================================================
# Length table: facing pair north-west of the array
# ============================================================================

# Level with the array's north row, under the length-load pins
set table_x0 [on_grid [expr {$array_x0 - round($table_array_gap * $dbu) - $pair_width}] $core_x0 $site_width]
set table_y0 [expr {$array_y0 + $row_pitch}]
lappend placements [dict get $tables 0] $table_x0 $table_y0 MY
lappend placements [dict get $tables 1] [expr {$table_x0 + $east_offset}] $table_y0 R0

# ============================================================================
# Mapping-update queue: facing pair at the south edge
# ============================================================================

set queue_x0 [on_grid [expr {$array_x0 - round($queue_array_gap * $dbu) - $queue_width}] $core_x0 $site_width]
set queue_y0 [expr {$core_y0 + 2 * $step}]
lappend placements [dict get $queues 0] $queue_x0 $queue_y0 MY
lappend placements [dict get $queues 1] [expr {$queue_x0 + $queue_offset}] $queue_y0 R0

# ============================================================================
# Placement
# ============================================================================

foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Legality
# ============================================================================

set keepout_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set clearance  [expr {round($keepout_clearance * $dbu)}]

set faults {}
set boxes {}
foreach {inst x y orientation} $placements {
    set name [$inst getName]
    set box [$inst getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    if {$bx0 != $x || $by0 != $y || [$inst getOrient] ne $orientation} {
        lappend faults "$name is at ($bx0 $by0) [$inst getOrient], not ($x $y) $orientation"
    }
    if {$bx0 < $core_x0 || $by0 < $core_y0 || $bx1 > $core_x1 || $by1 > $core_y1} {
        lappend faults "$name leaves the core"
    }
    if {($bx0 - $core_x0) % $site_width || ($by0 - $core_y0) % $row_height || $by0 % $step} {
        lappend faults "$name is off the placement grid"
    }
    if {$bx1 + $clearance > $keepout_x0 && $by1 + $clearance > $keepout_y0} {
        lappend faults "$name lies within $keepout_clearance um of the fuse keep-out"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
        if {$bx0 < $ox1 && $ox0 < $bx1 && $by0 < $oy1 && $oy0 < $by1} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name $bx0 $by0 $bx1 $by1
}
if {[llength $faults]} {
    puts "illegal macros:\n  [join $faults "\n  "]"
    error "[llength $faults] macro placement faults"
}

foreach {inst x y orientation} $placements {
    puts [format "macro %-40s %10.3f %10.3f %s" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation]
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

write_db  $layout_dir/3_macros.odb
write_def $layout_dir/3_macros.def
