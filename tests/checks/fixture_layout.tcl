# ----------------------------------------------------------------------------
# fixture_layout.tcl: routed layout of the check fixture netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set fixture_dir $::env(FIXTURE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source [file join [file dirname [info script]] .. .. flow read_libraries.tcl]
read_verilog $::env(FIXTURE_NETLIST)
link_design check_fixture
read_sdc $::env(FIXTURE_SDC)
source $platform/setRC.tcl

# ============================================================================
# Floorplan
# ============================================================================

initialize_floorplan -die_area {0 0 99.36 79.92} -core_area {2.16 2.16 97.20 77.76} -site $site
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_buffer -location {6.48 6.48} -orientation R0 -exact
place_macro -macro_name u_queue -location {6.48 54.0} -orientation R0 -exact
place_pins -hor_layers M4 -ver_layers M5
tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Rails and M5 straps only, so that the supply stays off M6 and M7
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 2.44 -pitch $m5_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# ============================================================================
# Reserved tracks
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
foreach layer_name $reserve_layers {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set half  [expr {[$layer getWidth] / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set index 0
    foreach track $tracks {
        if {$index % $reserve_period == $reserve_phase} {
            if {$horizontal} {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
            } else {
                odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
            }
        }
        incr index
    }
}

# ============================================================================
# Placement and clock tree
# ============================================================================

set padded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {[regexp {^SDF} [$master getName]] || $signal_pins >= $pad_pin_count} {
        dict set padded [$master getName] 1
    }
}
set_placement_padding -masters [dict keys $padded] -left $pad_sites -right $pad_sites

set_dont_use $dont_use_cells
global_placement -density 0.5
detailed_placement

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -sink_clustering_size 8
detailed_placement
check_placement
global_connect

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal M2-M7 -clock M6-M7
global_route
detailed_route

write_def     $fixture_dir/fixture_routed.def
write_verilog $fixture_dir/fixture_routed.v

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $fixture_dir/fixture_routed.spef
