# ----------------------------------------------------------------------------
# extract.tcl: parasitics of the routed block for the hand-off
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/final.def

# ============================================================================
# Resistance
# ============================================================================

# The technology LEF gives the cut layers no resistance, so every via would
# extract as a short. These are the platform's via values (setRC.tcl, there
# in kilohms), in ohms a cut. Wires take their resistance from the rules,
# which cover M8 and M9 as well, and no signal is routed there.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
foreach {layer_name ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
}

# ============================================================================
# Extraction
# ============================================================================

# The platform's rules hold one model (index 0), so the maximum and the
# minimum file carry the same resistance and capacitance.
define_process_corner -ext_model_index 0 model0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

foreach spef $::env(SPEF_FILES) {
    write_spef $spef
}
