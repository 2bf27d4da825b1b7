# ----------------------------------------------------------------------------
# route.tcl: global route and repair, detailed route, fill
# ----------------------------------------------------------------------------

# A level may bring settings of its own, which source these.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

read_db $layout_dir/8_2_cts.odb
source [file join [file dirname [info script]] read_corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
source [file join [file dirname [info script]] repair_bounds.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $layout_dir/reports

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# Without -allow_congestion the router stops the stage on any overflow.
global_route -congestion_report_file $reports/8_3_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing 8_3_route_global $reports

# ============================================================================
# Repair at global route
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
macro_hold_margin $macro_hold_margin
if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {[llength $hold_cells]} {
    set_dont_use $hold_cells
}
macro_hold_margin 0

set padded [apply_padding]
detailed_placement
check_placement -verbose
set padding_faults [check_padding $padded]
if {[llength $padding_faults]} {
    puts "padding faults:\n  [join [lrange $padding_faults 0 19] "\n  "]"
    error "[llength $padding_faults] cells stand in padding sites"
}
global_connect
global_route -end_incremental -congestion_report_file $reports/8_3_route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage_timing 8_3_route_repaired $reports

# ============================================================================
# Decaps and filler
# ============================================================================

# Every row is filled ahead of the detailed route, so that the router keeps
# its wires off the decaps' M1. Decaps next to a padded cell give way to
# filler.
filler_placement -prefix DECAP_ [concat $decap_masters $fill_masters]
puts "decaps taken out of padding sites: [clear_padding_sites $padded]"
filler_placement $fill_masters
global_connect

# ============================================================================
# Detailed route
# ============================================================================

lassign [split $route_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/8_3_route_drc.rpt \
    -verbose 1

# ============================================================================
# Antennas
# ============================================================================

# The technology LEF carries no antenna rules and the kit no diode, so a
# violation here means the rules have changed and stops the stage.
check_antennas -report_file $reports/8_3_route_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
puts "antenna violations: $antenna_nets"
if {$antenna_nets > 0} {
    error "$antenna_nets antenna violations (see $reports/8_3_route_antenna.rpt)"
}

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
drt::check_drc -output_file $reports/8_3_route_check_drc.rpt

write_db  $layout_dir/8_3_route.odb
write_def $layout_dir/8_3_route.def

# M8 and M9 carry only the supply mesh and get no values from the
# platform's RC script, without which the supply analysis of the final
# reports stops (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing 8_3_route $reports
report_clock_trees $reports/8_3_route_tree.rpt

write_verilog -remove_cells $physical_masters $layout_dir/8_3_route.v
file copy -force $layout_dir/8_3_route.odb $layout_dir/final.odb
file copy -force $layout_dir/8_3_route.def $layout_dir/final.def
file copy -force $layout_dir/8_3_route.v   $layout_dir/final.v
