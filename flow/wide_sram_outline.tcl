# ----------------------------------------------------------------------------
# wide_sram_outline.tcl: floorplan of the 256x128 macro derivative
# ----------------------------------------------------------------------------

# Release 1.4's core, so that the outline, pins and pin order stay its own.
set fixed_core_size     {248.40 192.24}

# ============================================================================
# Libraries
# ============================================================================

# fakeram_256x128 replaces fakeram_256x64 in the buffer and the length table.
proc wide_sram_swap {files} {
    lmap file $files {string map {fakeram_256x64 fakeram_256x128} $file}
}
set macro_lefs [wide_sram_swap $macro_lefs]
set slow_libs  [wide_sram_swap $slow_libs]
set fast_libs  [wide_sram_swap $fast_libs]

# ============================================================================
# Macros
# ============================================================================

# Pair k of page a or b is buffer macro k; table macro m holds windows with
# w[0] equal to m.
set buffer_master       fakeram_256x128
set buffer_words        4
set table_macros        2
set buffer_pattern      {u_assembler\.gen_pair\[(\d+)\]\.u_buffer_([ab])\.}
set table_master        fakeram_256x128

# ============================================================================
# Spare cells
# ============================================================================

# Release 1.6's clusters and lattice, over release 1.4's larger core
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
set spare_fill_limit    8
set place_start         6_spares
