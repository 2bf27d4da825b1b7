# ----------------------------------------------------------------------------
# read_corners.tcl: SS and FF Liberty views for the tree and after
# ----------------------------------------------------------------------------

define_corners ss ff
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $fast_libs {
    read_liberty -corner ff $lib
}
