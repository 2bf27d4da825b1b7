.. ----------------------------------------------------------------------------
.. release_1.3.rst: release run of the four levels
.. ----------------------------------------------------------------------------

==============================
Run F13: release 1.3
==============================

Release 1.3 is commit ``ca68a1f``. Run F13 was ``make signoff
SIGNOFF_ARGS=--release`` as one command in a clean clone of that commit,
beside the project's own folder so that the lock check found the locked
files. It rebuilt release 1.0's synthesis, layout and views, the ECOs of
releases 1.1 and 1.2 with their views, and release 1.3's layout from the
drain level's netlist with its views, and ran the sign-off command under
the release bars and the own checks on all four levels, then the
release-view comparison, in 84 min 45 s. The four DEFs came out equal byte
for byte to those of the work tree, and the DEFs of releases 1.0 to 1.2
equal those of release 1.2's run F11, before the shared routing and timing
ECO scripts gained the settings of release 1.3.

.. code-block:: text

   sha256 of final.def
   release 1.0  463f606eb7a529342afc6494ae5a4dc37c89e2494acfae0c2455e8de00fdd5a8
   release 1.1  eb4a7d9de2677938702289005c416f1d0bde0385cf0d8e0620b8bd948b668d4b
   release 1.2  1803a768f0224a3189be574555da8c9b737ef7d19f4cfa0ae8e420187338b5d9
   release 1.3  9c4494b3f24736ac6273959a648086fd2cc3ea0736d890a727fee764ed43e6c9

Releases 1.0, 1.1 and 1.2 ended SIGNOFF PASS with nothing open, as in run
F11.

.. code-block:: text

   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gcr_packer_drain: 32 passed; not applicable: antenna, levels

Release 1.3 ended SIGNOFF FAIL, because under the release bars the open
power goal counts as a failure. Every other check passed, among them the
lock, the eight rebuilt views, the frozen interface of release 1.2, the
planted fault of release 1.1's row limit and the record, whose 17 figures
lay within 2% of run F12's.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 6 s
   PASS  frozen       6 of 6 items passed, 216 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 205.02 (at most 203) [open: 205.0 mW against 203 ...]
   PASS  faults       1 of 1 items passed, 183 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL gcr_packer_recovery (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

The own checks passed on all four levels, nine each on releases 1.0 to 1.2
and ten on release 1.3, and release 1.3's views passed the comparison with
release 1.0's.

.. code-block:: text

   check_hold_buffers: PASS: 958 hold buffers in build/recovery/layout/final.odb (limit 2000), 523 input port buffers sized as delay cells
   compare_release_views: gcr_packer_func.sdc: equal but the insertion table (SS,clk 245.7 -> 240.6, SS,reg_clk 238.1 -> 243.4, FF,clk 150.3 -> 145.0, FF,reg_clk 134.6 -> 139.3)
   compare_release_views: PASS build/handoff against build/handoff_1.0

The make target therefore ended with exit 1. Release 1.3's figures equal
those of run F12: power 205.02 mW, setup at SS +118.0 ps, hold at FF +7.4
ps and at SS +26.2 ps, cell area 7,813 um2.
