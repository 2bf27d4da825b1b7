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

When this record was written (05:30), five levels had ended SIGNOFF PASS
under the release bars, and every own check that had run, 48 on those five
levels, had passed::

   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gcr_packer_drain: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gcr_packer_recovery: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gcr_packer_1200mhz: 32 passed; not applicable: antenna, levels

The compact level's sign-off was running, and release 1.7's sign-off, its
own checks and the three view comparisons (release 1.4 against 1.0, 1.5
against 1.4 and 1.7 against 1.6) were still to come. At the levels' pace in
this run (about 26 min each with their checks) the run ends after the
session's landing time, so its last two levels are not recorded here.
Release 1.7's own sign-off under the configuration that F25 uses passed in
run F24, and ``make check-eco-views`` on the project's own build of the
same commit passed.
