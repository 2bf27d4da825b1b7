# ----------------------------------------------------------------------------
# recovery_settings.tcl: settings of the release 1.4 layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Register trees
# ============================================================================

# Leaf buffers of BUFx4f with up to 40 registers each, in place of the
# builder's own choice of BUFx6f and BUFx12f for about 25
set clock_tree_options      {-sink_clustering_size 40 -sink_clustering_buffer BUFx4f_ASAP7_75t_L}

# ============================================================================
# Macro clock branch
# ============================================================================

# The macro clock pins, each behind its clock gate, leave the register tree
# and hang on a branch of their own from the clk port: a root buffer beside
# the port, a hub among the macros, a buffer for each column of gates, and
# the gate beside each pin, which drives it. The branch is built to arrive
# macro_clock_lead (ps at SS) ahead of the clk register mean. Its later
# stages are RVT or LVT, whose delay falls more from SS to FF than the
# tree's, so the lead at FF is larger.
set macro_clock_lead        45
set macro_clock_pins        22
set macro_root_buffer       BUFx16f_ASAP7_75t_L
set macro_hub_buffer        BUFx16f_ASAP7_75t_L
set macro_column_buffer     BUFx16f_ASAP7_75t_R
# The gate sizes that the branch may give each gate, the nearest to the
# target chosen; the function is the wrapper's ICGx1.
set macro_gate_sizes        {ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
                             ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
                             ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set macro_chain_buffer      BUFx4f_ASAP7_75t_R
set macro_chain_limit       16
# Clock pins within this distance in x (um) share a column buffer
set macro_column_width      5.0

# ============================================================================
# Repair
# ============================================================================

# A port's buffer stands within this distance (um) of its pin. The timing
# models of ports whose buffer lay up to 75 um away matched the block within
# 2 ps, and moving the 60 um one of src_tlast cost that port 50 ps of setup.
set port_buffer_reach       100

# Setup is repaired up to the release's target at SS, less the 7.7 ps by
# which sign-off read better than the flow on release 1.2.
set setup_margin            78

# The kit's delay cells, released to hold repair alone
set hold_cells              {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair pads only the ends under the margin, by the router's own option.
source [file join [file dirname [info script]] .. tools hooks hold_repair.tcl]

# Hold margins at every stage, at the macro inputs on top, and at the input
# ports' delay cells behind the tree
set hold_margin             8
set macro_hold_margin       5
set tree_hold_margin        $hold_margin
set port_hold_margin        12
# A delay cell drives at most this slew (ps at SS) from an input port, well
# inside the kit's 320 ps, because the port nets are long.
set port_cell_slew          200
