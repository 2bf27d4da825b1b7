# ----------------------------------------------------------------------------
# abstract.tcl: raw LEF abstracts of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/final.odb

set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# The block's routing obstructions (the fuse keep-out on M1 to M5 and every
# reserved track of M6 and M7) are not metal. Written, they would close the
# keep-out and the reserved tracks to the chip, so this session drops them
# before the abstracts are written. The database on disk keeps them.
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr removed
}
puts "routing obstructions left out of the abstracts: $removed"

# ============================================================================
# Abstracts
# ============================================================================

# The merged abstract serves every layer but the reserved ones, whose shapes
# come from the exact abstract, since merging across tracks there would make
# wide shapes beside the reserved tracks.
write_abstract_lef $abstract_dir/merged.lef
write_abstract_lef -bloat_factor 0 $abstract_dir/exact.lef
