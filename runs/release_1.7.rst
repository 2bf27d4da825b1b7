.. ----------------------------------------------------------------------------
.. release_1.7.rst: release run of the seven levels
.. ----------------------------------------------------------------------------

====================
Run F25: release 1.7
====================

Release 1.7, the metal-only change of release 1.6, is commit ``4a1f264``.
Run F25 is ``make signoff SIGNOFF_ARGS=--release`` as one command in a
clean clone of that commit, beside the project's own folder so that the
lock check finds the locked files. It started at 02:33 and rebuilt every
level's copy, synthesis, layout and views in about 40 min, then runs the
sign-off command under the release bars and the own checks level by level.
The landing checks ran in a second clean clone during its layouts (35 of
35 steps in 17 min 2 s).

The DEFs of releases 1.0 to 1.6 came out equal byte for byte to those of
release 1.6's run F23, and release 1.7's equal to that of layout E7, which
run F24 judged.

.. code-block:: text

   sha256 of final.def
   release 1.0  463f606eb7a529342afc6494ae5a4dc37c89e2494acfae0c2455e8de00fdd5a8
   release 1.1  eb4a7d9de2677938702289005c416f1d0bde0385cf0d8e0620b8bd948b668d4b
   release 1.2  1803a768f0224a3189be574555da8c9b737ef7d19f4cfa0ae8e420187338b5d9
   release 1.4  04073291176bb424b05d1361169b907c6376eb84083fed8b7bf1b9b929f4d058
   release 1.5  56acea46a3d958e22fec002aefeb024e72308bc995a6b4ffbfba17e4656e14fe
   release 1.6  e2f14735bb04021795d4b75b753552a68ec72e86075329c068878048f0974b6e
   release 1.7  f7c4ea272a20bc8153bd0ef63612e804e90fd2d9f07312a1e40dcd4394db93d1

All seven levels ended SIGNOFF PASS under the release bars. Release 1.7
passed the lock, its eight rebuilt views, the frozen comparison with
release 1.6, the goals, the planted double clear and the record, whose 17
figures lay within 2% of run F24's::

   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gcr_packer_drain: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gcr_packer_recovery: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gcr_packer_1200mhz: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gcr_packer_compact: 32 passed; not applicable: antenna, levels

   PASS  frozen       11 of 11 items passed
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 379 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gcr_packer_error_clear: 32 passed; not applicable: antenna, levels

Every own check of releases 1.0 to 1.6 passed. Release 1.7's own checks
and the three view comparisons (release 1.4 against 1.0, 1.5 against 1.4
and 1.7 against 1.6) were still running when the run's session ended, so
the run's log stops in the skew check. They were run again to their end,
with the same commands as the run's last step, in a fresh clone of
``4a1f264`` on F25's own build folder and its sign-off parasitics, and
every one passed::

    check_spares: PASS: 630 spares in 70 clusters, 1.30% of 48552 standard cells, every kind within 42.9 um (worst mux)
    check_skew: PASS: skew at most 80 ps over every sink, 2 modes x 2 corners
    check_slvt: PASS: SLVT share 2.83% is at most 32%
    check_rules: PASS: no violation of rules (a), (b) and (c)
    check_scan: PASS: 96 bits through each of 16 chains arrived after the chain length
    check_xstate: PASS: all 14 control outputs known after reset
    check_floorplan: PASS build/error_clear/layout/final.def
    check_lef: PASS: pins, die and supply pins as in the layout; keep-out and reserved tracks open
    check_pin_order: PASS: every pin once, as in the layout, on the edge and in the order of the table, clear of the keep-out, lanes level
    check_timing_model: PASS: 48 worst slacks of the port groups and 5688 of single ports within 2 ps of the block, 2 modes x 2 corners
    compare_release_views: PASS build/handoff against build/handoff_1.0
    compare_release_views: PASS build/handoff_1200mhz against build/handoff
    compare_release_views: PASS build/handoff_error_clear against build/handoff_compact

That clone's ``make LEVEL=error_clear checks`` had no hold buffer check,
which joined the level after ``4a1f264``. Release run F27 runs them all
again on its own build.
