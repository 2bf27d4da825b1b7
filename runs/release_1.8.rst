.. ----------------------------------------------------------------------------
.. release_1.8.rst: release run of release 1.8 (run F27)
.. ----------------------------------------------------------------------------

=================================
Release 1.8: release run F27
=================================

Run F27 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit ``f66d889``, with its build folder in a cache of its own and four
threads a tool. It builds every level from the RTL to the GDS and the
hand-off views, releases 1.0 to 1.8, then runs the sign-off command under
the release bars and the own checks level by level, release 1.8 first, and
the four view comparisons last. It started at 08:08.

The run had not ended when this record was written. What it had reached is
given below, and whatever is not given did not run or had not ended.
