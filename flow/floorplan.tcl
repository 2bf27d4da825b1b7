# ----------------------------------------------------------------------------
# floorplan.tcl: outline, rows, tracks and fuse keep-out
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source [file join [file dirname [info script]] read_libraries.tcl]
read_verilog $::env(NETLIST)
link_design $design
source [file join [file dirname [info script]] read_constraints.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline from cell and macro area
# ============================================================================

# Flops are counted at the area of their scan twin, because the swap follows
# right after this stage and the rows must hold the scan netlist.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        incr flop_count
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width  [expr {$core_height * $aspect_ratio}]
set core_width  [expr {round($core_width / $outline_step) * $outline_step}]
set core_height [expr {round($core_height / $outline_step) * $outline_step}]
# A level whose slot in the chip top is set keeps that core, from its
# outline settings.
if {[info exists fixed_core_size]} {
    lassign $fixed_core_size core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2 (%d flops at scan area), macros %.1f um2" \
    $cell_area $flop_count $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
    $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}]]
puts [format "outline: starting utilization %.2f %%" [expr {100.0 * $utilization}]]

# ============================================================================
# Tracks
# ============================================================================

source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Fuse keep-out
# ============================================================================

set keepout [list \
    [expr {round(($die_width - $keepout_size) * $dbu)}] \
    [expr {round(($die_height - $keepout_size) * $dbu)}] \
    [expr {round($die_width * $dbu)}] \
    [expr {round($die_height * $dbu)}]]
lassign $keepout keepout_x0 keepout_y0

odb::dbBlockage_create $block {*}$keepout
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$keepout
}

# Rows that reach into the keep-out are shortened to end at its west edge,
# so that no tap, end cap or rail is placed there.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
        continue
    }
    set name        [$row getName]
    set row_site    [$row getSite]
    set origin      [$row getOrigin]
    set orientation [$row getOrient]
    set spacing     [$row getSpacing]
    set sites       [expr {($keepout_x0 - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orientation HORIZONTAL $sites $spacing
}

# ============================================================================
# Routing layers
# ============================================================================

set_routing_layers -signal $signal_layers

write_db  $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
