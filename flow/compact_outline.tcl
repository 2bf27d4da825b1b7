# ----------------------------------------------------------------------------
# compact_outline.tcl: floorplan of the compact slot
# ----------------------------------------------------------------------------

# Core (um) of the chip top's slot of at most 42,500 um2 at about 1.3 to 1.
# The height is the least on the 2.16 um step that holds the buffer array
# (171.6 um) with the power grid clear of the reserved tracks, and gives a
# die of 231.12 x 179.28 um (41,435 um2).
set fixed_core_size     {226.80 174.96}

# Starting utilization of the placed design, for the floorplan check
set start_utilization   0.555

# ============================================================================
# Spare cells
# ============================================================================

# A cluster of one cell of each kind at each point of a 10 x 7 lattice over
# the core. The kit has no two-input mux, so the mux is an AO22x1 with the
# cluster's inverter on its select. Kind, master and count per cluster:
set spare_cells {
    inv     INVx2_ASAP7_75t_R        1
    buf     BUFx2_ASAP7_75t_R        1
    nand    NAND2x1_ASAP7_75t_R      1
    nor     NOR2x1_ASAP7_75t_R       1
    andor   AO21x1_ASAP7_75t_R       1
    mux     AO22x1_ASAP7_75t_R       1
    flop    DFFASRHQNx1_ASAP7_75t_R  1
}
set spare_tie_low       TIELOx1_ASAP7_75t_R
set spare_tie_high      TIEHIx1_ASAP7_75t_R
set spare_columns       10
set spare_rows          7
set spare_reach         25.0
# Clusters that may be added where the lattice leaves a point out of reach
set spare_fill_limit    8
set place_start         6_spares
