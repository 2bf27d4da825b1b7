# ----------------------------------------------------------------------------
# settings.tcl: layout settings of gcr_packer by stage
# ----------------------------------------------------------------------------

set design          gcr_packer
set platform        $::env(PLATFORM_DIR)
set layout_dir      $::env(LAYOUT_DIR)

# ============================================================================
# Libraries
# ============================================================================

set tech_lef        $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs      [list \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram7_128x64.lef]

# Slow corner only until the clock tree. Cell views come first, because the
# first Liberty file read sets the time unit (ps) and the macros' are in ns.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_128x64.lib

set site            asap7sc7p5t
set tap_master      TAPCELL_ASAP7_75t_R

# ============================================================================
# Floorplan
# ============================================================================

set start_utilization   0.46
set aspect_ratio        1.30
set core_margin         2.16
# Die and core sides are kept on a 2.16 um step, the common multiple of the
# row height (0.27) and the M4 pitch (0.048), so that macros on this step
# have their M4 pins on tracks.
set outline_step        2.16

set keepout_size        30.0
set keepout_layers      {M1 M2 M3 M4 M5}
set signal_layers       M1-M7
set signal_top_layer    M7

# ============================================================================
# Scan
# ============================================================================

# Scan twin of a flop master, or nothing for any other master. A flop
# without a twin (DFFHQx4, set and reset flops) stops the scan swap.
set scan_twins {DFFHQNx SDFHx DFFLQNx SDFLx}

proc scan_twin {master_name} {
    foreach {flop twin} $::scan_twins {
        if {[regexp "^${flop}(\[0-9\]+)_(ASAP7_75t_\[A-Z\]+)\$" $master_name -> drive suffix]} {
            return "${twin}${drive}_${suffix}"
        }
    }
    return ""
}

# ============================================================================
# Macros
# ============================================================================

# Instance queries: master, and a pattern on the flattened name that gives
# the macro's index (lane and page for the packing buffer)
set buffer_master       fakeram_256x64
set buffer_pattern      {u_assembler\.gen_lane\[(\d+)\]\.u_buffer_([ab])\.}
set buffer_pages        {a b}
set table_master        fakeram_256x64
set table_pattern       {u_planner\.g_table\[(\d+)\]\.}
set queue_master        fakeram7_128x64
set queue_pattern       {u_queue\.g_bank\[(\d+)\]\.}

set pair_channel        14.04
set array_back_gap      2.16
set array_row_gap       1.20
set keepout_clearance   10.0
set east_strip          40.0
set table_array_gap     10.8
set queue_array_gap     10.8
set macro_halo_x        1.08
set macro_halo_y        0.54
set tap_distance        25

# ============================================================================
# Track reservation
# ============================================================================

# Track k of M6 and M7 (counted from the die origin) is reserved for the
# chip when k mod 4 equals reserve_phase. Power via stacks sit on the middle
# free track, k mod 4 equal to 1.
set reserve_layers      {M6 M7}
set reserve_period      4
set reserve_phase       3

# ============================================================================
# Pins
# ============================================================================

set pin_edge_margin     2.16
set pin_layers_we       {M4 M6}
set pin_layers_ns       {M5 M7}

# ============================================================================
# Power grid
# ============================================================================

set rail_width          0.018
set m5_strap_width      0.120
set m5_strap_pitch      5.120
# M8 of 0.5 um or more needs 0.5 um to its neighbour over a long run
set m8_stripe_width     0.640
set m8_stripe_pitch     2.560
set m9_stripe_width     1.600
set m9_stripe_pitch     20.480
set m6_m7_cut_pitch     0.078
# A second cut row widens the M6 pads past 0.033 um, and such a pad needs
# 0.072 um to the wire that the chip will put on the reserved track.
set stack_cuts          1
set m8_m9_cut_pitch     0.114

# ============================================================================
# Placement
# ============================================================================

# The platform's don't-use list, kept while repair picks cells
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# The stage whose database global placement starts from
set place_start         6_tracks

set pad_sites           1
set pad_pin_count       5
set place_density       0.60

# ============================================================================
# Scan stitching and port buffers
# ============================================================================

# Cells whose names start so are spares, which stay off the chains
set spare_prefix        spare_
set scan_chain_count    16
set scan_lockup_master  DLLx1_ASAP7_75t_R
set scan_enable_master  BUFx4f_ASAP7_75t_R
set scan_enable_fanout  24
set port_buffer_master  BUFx2_ASAP7_75t_R
# Chains are ordered in bands of this height, alternately west and east
set scan_band_height    4.32

# ============================================================================
# Corners
# ============================================================================

# From the clock tree on, SS times setup and FF times hold. The macros have
# a typical view only, which both corners read.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    lappend fast_libs \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_128x64.lib

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer       BUFx16f_ASAP7_75t_L
set clock_buffers           {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_macro_buffer      BUFx4f_ASAP7_75t_L
set clock_balance_buffer    BUFx2_ASAP7_75t_L
# Macro clock pins arrive this far (ps at SS) ahead of the clk register mean,
# by the size of their own buffer
set macro_clock_lead        40
set clock_macro_sizes       {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_balance_tolerance 10
set clock_trunk_layers      M6-M7
set clock_max_skew          40
set clock_skew_limit        80
# Port registers may lie this share of the period from the mean arrival, or
# the floor (ps) where that is larger.
set clock_port_share        0.05
set clock_port_floor        30
set setup_margin            5
set hold_margin             5
# Extra hold aimed for at the macro inputs, on top of hold_margin
set macro_hold_margin       20
# Cells released to hold repair alone, none here
set hold_cells              {}
set hold_repair_options     {}

# ============================================================================
# Routing
# ============================================================================

# The router starts on M2. Its wires and patches on M1 widen the cells' M1
# over their contacts, which breaks the rule that V0 match the width of its
# M1 (V0.M1.AUX.3).
set route_layers        M2-M7

# Rows take fill of the flavour of their neighbours, so each flavour needs
# its own. Decaps and filler go in before the detailed route, and only
# filler stands beside a padded cell.
set decap_masters       {}
set fill_masters        {}
foreach flavour {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend decap_masters DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_masters FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
set physical_masters    {FILLER* DECAP* TAPCELL*}

# ============================================================================
# Level outline
# ============================================================================

# A level with a slot of its own in the chip top sets its core and floorplan
# here, over the values above.
if {[info exists ::env(OUTLINE_SETTINGS)]} {
    source $::env(OUTLINE_SETTINGS)
}
