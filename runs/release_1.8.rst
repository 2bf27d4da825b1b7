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


2 Release 1.8
=============

Release 1.8 was judged first, and its sign-off under the release bars
ended SIGNOFF PASS at about 09:15, with the record's 17 figures within 2%
of run F26's and the three planted pair faults caught. Every own check of
the level passed on the rebuilt layout, and ``make check-wide-views`` held
its views to release 1.4's::

   PASS  faults       3 of 3 items passed, 318 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=7883 wire_length_um=5.3895e+05 power_mw=169.09 period_ns=0.937 setup_slack_ns=0.088765 hold_slack_ns=0.009016 ...
   SIGNOFF PASS gcr_packer_wide_sram: 32 passed; not applicable: antenna, levels
   check_spares: PASS: 648 spares in 72 clusters, 1.32% of 49199 standard cells, every kind within 23.9 um (worst nand)
   check_hold_buffers: PASS: 1339 hold buffers in build/wide_sram/layout/final.odb (limit 2000), 587 input port buffers sized as delay cells
   check_skew: PASS: skew at most 80 ps over every sink, 2 modes x 2 corners
   check_slvt: PASS: SLVT share 4.26% is at most 32%
   check_rules: PASS: no violation of rules (a), (b) and (c)
   check_scan: PASS: 96 bits through each of 16 chains arrived after the chain length
   check_xstate: PASS: all 14 control outputs known after reset
   check_floorplan: PASS build/wide_sram/layout/final.def
   check_lef: PASS: pins, die and supply pins as in the layout; keep-out and reserved tracks open
   check_pin_order: PASS: every pin once, as in the layout, on the edge and in the order of the table, clear of the keep-out, lanes level
   check_timing_model: PASS: 48 worst slacks of the port groups and 5688 of single ports within 2 ps of the block, 2 modes x 2 corners
   compare_release_views: PASS build/handoff_wide_sram against build/handoff

3 Releases 1.0 to 1.7
=====================

The earlier releases follow in order, each with its own checks after its
sign-off. The following table gives what had ended when this was written.

============  ======================================  =====================
Release       Sign-off under the release bars         Own checks
============  ======================================  =====================
1.0           SIGNOFF PASS, 30 passed                 9 of 9 passed
1.1           SIGNOFF PASS, 31 passed                 9 of 9 passed
1.2           SIGNOFF PASS, 32 passed                 9 of 9 passed
1.4           SIGNOFF PASS, 32 passed                 10 of 10 passed
1.5           SIGNOFF PASS, 32 passed                 10 of 10 passed
1.6           SIGNOFF PASS, 32 passed                 11 of 11 passed
1.7           SIGNOFF PASS, 32 passed                 running at landing
============  ======================================  =====================

Release 1.6's sign-off ended at about 12:05 and its own checks by 12:15,
four hours after the start. Release 1.7's sign-off ended SIGNOFF PASS with
32 passed at about 12:29. Its own checks and the comparisons of releases
1.4, 1.5 and 1.7 with their earlier views were still to come when the
session's time for landing ran out, so they are not recorded here. Every check that had ended passed, and no level failed.
Release 1.7's own checks and view comparisons last passed in full on F25's
build of the same layout (``runs/release_1.7.rst``).
