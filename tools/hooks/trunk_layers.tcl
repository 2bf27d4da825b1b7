# ----------------------------------------------------------------------------
# trunk_layers.tcl: per-net layer range of the clock trunks
# ----------------------------------------------------------------------------

# Sourced by flow/cts.tcl with trunk_nets and clock_trunk_layers set. This is
# a command of laypnr's own, which OpenROAD lacks: the range is kept in the
# database, and buffers added on these nets later take it over.
set_net_routing -layers $clock_trunk_layers $trunk_nets
