# ----------------------------------------------------------------------------
# hold_repair.tcl: hold repair of the ends under the margin alone
# ----------------------------------------------------------------------------

# Sourced by flow/recovery_settings.tcl. Without this option of laypnr's own,
# repair_timing -hold also pads ends that already meet the hold margin, to
# keep slack in hand, which took over a thousand delay cells on release 1.3's
# layout for a few dozen ends that missed.
set hold_repair_options {-hold_missed_only}
