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

1 Layouts
=========

The layouts and views of all eight levels were built by about 08:52, 44
minutes in, beside the landing checks, which ran in a second clean clone
of ``f66d889`` at the same time (42 of 42 steps in 18 min 54 s). The DEFs
of releases 1.0 to 1.7 came out equal byte for byte to those of release run
F25, and release 1.8's equal to that of layout W2, which run F26 judged.

.. code-block:: text

   sha256 of final.def
   release 1.0  463f606eb7a529342afc6494ae5a4dc37c89e2494acfae0c2455e8de00fdd5a8
   release 1.1  eb4a7d9de2677938702289005c416f1d0bde0385cf0d8e0620b8bd948b668d4b
   release 1.2  1803a768f0224a3189be574555da8c9b737ef7d19f4cfa0ae8e420187338b5d9
   release 1.4  04073291176bb424b05d1361169b907c6376eb84083fed8b7bf1b9b929f4d058
   release 1.5  56acea46a3d958e22fec002aefeb024e72308bc995a6b4ffbfba17e4656e14fe
   release 1.6  e2f14735bb04021795d4b75b753552a68ec72e86075329c068878048f0974b6e
   release 1.7  f7c4ea272a20bc8153bd0ef63612e804e90fd2d9f07312a1e40dcd4394db93d1
   release 1.8  82d33b232e5380809a3204e091022085a03ceddbf21d9255985c2dedbc23be59

