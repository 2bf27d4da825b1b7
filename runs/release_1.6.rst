.. ----------------------------------------------------------------------------
.. release_1.6.rst: release run of the six levels
.. ----------------------------------------------------------------------------

====================
Run F23: release 1.6
====================

Release 1.6, the compact outline, is commit ``f70ddb3``. Run F23 was
``make signoff SIGNOFF_ARGS=--release`` as one command in a clean clone of
that commit, beside the project's own folder so that the lock check found
the locked files. It rebuilt release 1.0's synthesis, layout and views, the
ECOs of releases 1.1 and 1.2 with their views, release 1.4's and the 1.2 GHz
grade's copies, syntheses, layouts and views, and the compact level's copy,
synthesis, layout with its spare cells and views, then ran the sign-off
command under the release bars and the own checks on all six levels, and
the release-view and grade-view comparisons, in 170 min 58 s. The landing
checks ran in a second clean clone at the same time (30 of 30 steps in
12 min 48 s).

The DEFs of releases 1.0 to 1.5 came out equal byte for byte to those of
release 1.5's run F19, and the compact level's equal to that of layout C6
in the work tree, which sign-off runs F21 and F22 judged.

.. code-block:: text

   sha256 of final.def
   release 1.0  463f606eb7a529342afc6494ae5a4dc37c89e2494acfae0c2455e8de00fdd5a8
   release 1.1  eb4a7d9de2677938702289005c416f1d0bde0385cf0d8e0620b8bd948b668d4b
   release 1.2  1803a768f0224a3189be574555da8c9b737ef7d19f4cfa0ae8e420187338b5d9
   release 1.4  04073291176bb424b05d1361169b907c6376eb84083fed8b7bf1b9b929f4d058
   release 1.5  56acea46a3d958e22fec002aefeb024e72308bc995a6b4ffbfba17e4656e14fe
   release 1.6  e2f14735bb04021795d4b75b753552a68ec72e86075329c068878048f0974b6e

Every level ended SIGNOFF PASS under the release bars. The one row of
``signoff/pending`` is the project's own (the compact level's starting
utilization against item 9 of the requirements), and no check of the
sign-off command reads it. Release 1.6 passed the lock, its eight rebuilt
views, release 1.4's frozen ports and pin order, the goals, the planted
fault of release 1.1's row limit and the record, whose 17 figures lay
within 2% of run F21's.

.. code-block:: text

   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gcr_packer_drain: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gcr_packer_recovery: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gcr_packer_1200mhz: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      8 of 8 items passed, 8 s
   PASS  frozen       2 of 2 items passed, 234 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 253 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gcr_packer_compact: 32 passed; not applicable: antenna, levels

The own checks passed on all six levels, nine each on releases 1.0 to 1.2,
ten each on releases 1.4 and 1.5 and eleven on release 1.6 (58 in all).
Release 1.4's views passed the comparison with release 1.0's, and release
1.5's the comparison with release 1.4's.

.. code-block:: text

   check_spares: PASS: 630 spares in 70 clusters, 1.30% of 48552 standard cells, every kind within 24.7 um (worst nand) (report build/compact/checks/spares/spares.rpt)
   check_hold_buffers: PASS: 886 hold buffers in build/compact/layout/final.odb (limit 2000), 584 input port buffers sized as delay cells
   compare_release_views: PASS build/handoff against build/handoff_1.0
   compare_release_views: PASS build/handoff_1200mhz against build/handoff

The make target ended with exit 0. Release 1.6's figures equal those of runs
F21 and F22: die 41,435 um2, power 192.7 mW, setup at SS +128.9 ps, hold at
FF +9.0 ps, cell area 7,882 um2. The commits after ``f70ddb3`` change only
the records, the README and the specification's section 17.4, which gives
the measured figures beside the plan's.
