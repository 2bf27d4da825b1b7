# ----------------------------------------------------------------------------
# grade_1200mhz_outline.tcl: core of the 1.2 GHz grade
# ----------------------------------------------------------------------------
# The grade drops into release 1.4's place in the chip top, so it keeps
# release 1.4's core (um), which release 1.4's netlist set at 46.11% starting
# utilization. The grade's netlist sized alone would take one outline step
# more in width (250.56 um).
set fixed_core_size {248.40 192.24}
