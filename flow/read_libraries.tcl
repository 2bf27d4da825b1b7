# ----------------------------------------------------------------------------
# read_libraries.tcl: slow-corner Liberty views for every stage
# ----------------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty $lib
}
