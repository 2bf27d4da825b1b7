.. ----------------------------------------------------------------------------
.. release_1.5.rst: release run of the five levels
.. ----------------------------------------------------------------------------

====================
Run F19: release 1.5
====================

Release 1.5, the 1.2 GHz grade, is commit ``21933b3``. Run F19 was
``make signoff SIGNOFF_ARGS=--release`` as one command in a clean clone of
that commit, beside the project's own folder so that the lock check found
the locked files. It rebuilt release 1.0's synthesis, layout and views, the
ECOs of releases 1.1 and 1.2 with their views, release 1.4's clock-gated
copy, synthesis, layout and views, and the grade's copy, synthesis, layout
and views, then ran the sign-off command under the release bars and the
own checks on all five levels, and the release-view and grade-view
comparisons, in 130 min 21 s.

The DEFs of releases 1.0 to 1.4 came out equal byte for byte to those of
release 1.4's run F16, and the grade's equal to that of layout R13 in the
work tree, which sign-off run F18 judged.

.. code-block:: text

   sha256 of final.def
   release 1.0  463f606eb7a529342afc6494ae5a4dc37c89e2494acfae0c2455e8de00fdd5a8
   release 1.1  eb4a7d9de2677938702289005c416f1d0bde0385cf0d8e0620b8bd948b668d4b
   release 1.2  1803a768f0224a3189be574555da8c9b737ef7d19f4cfa0ae8e420187338b5d9
   release 1.4  04073291176bb424b05d1361169b907c6376eb84083fed8b7bf1b9b929f4d058
   release 1.5  56acea46a3d958e22fec002aefeb024e72308bc995a6b4ffbfba17e4656e14fe

Every level ended SIGNOFF PASS with nothing open. Release 1.5 passed the
lock, its eight rebuilt views, release 1.4's frozen interface, the goals,
the planted fault of release 1.1's row limit and the record, whose 17
figures lay within 2% of run F18's.

.. code-block:: text

   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gcr_packer_drain: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gcr_packer_recovery: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      8 of 8 items passed, 5 s
   PASS  frozen       4 of 4 items passed, 233 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 227 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gcr_packer_1200mhz: 32 passed; not applicable: antenna, levels

The own checks passed on all five levels, nine each on releases 1.0 to 1.2
and ten each on releases 1.4 and 1.5 (47 in all). Release 1.4's views
passed the comparison with release 1.0's, and release 1.5's the comparison
with release 1.4's.

.. code-block:: text

   check_hold_buffers: PASS: 1342 hold buffers in build/1200mhz/layout/final.odb (limit 2000), 570 input port buffers sized as delay cells
   compare_release_views: PASS build/handoff against build/handoff_1.0
   compare_release_views: gcr_packer_func.sdc: equal but the insertion table (SS,clk 250.5 -> 244.2, SS,reg_clk 249.3 -> 251.1, FF,clk 152.7 -> 147.7, FF,reg_clk 142.1 -> 143.3), 7 of 9 grade lines differ
   compare_release_views: PASS build/handoff_1200mhz against build/handoff

The commits after ``21933b3`` change only records, the specification's
class table (cell and wire delay added) and the first line of the class
report. The make target ended with exit 0. Release 1.5's figures equal those of run
F18: power 216.4 mW, setup at SS +43.2 ps, hold at FF +6.5 ps, cell area
7,861 um2. Release 1.4's equal those of runs F15 and F16.
