.. ----------------------------------------------------------------------------
.. release_1.4.rst: release run of the four levels
.. ----------------------------------------------------------------------------

====================
Run F16: release 1.4
====================

Release 1.4 is commit ``18be31a``. Run F16 was ``make signoff
SIGNOFF_ARGS=--release`` as one command in a clean clone of that commit,
beside the project's own folder so that the lock check found the locked
files. It rebuilt release 1.0's synthesis, layout and views, the ECOs of
releases 1.1 and 1.2 with their views, and release 1.4's clock-gated copy,
synthesis, layout and views, and ran the sign-off command under the release
bars and the own checks on all four levels, then the release-view
comparison, in 94 min 19 s.

A first attempt in a clean clone of commit ``dce478c`` stopped while
writing release 1.0's views, because the build disk was full of old trial
builds. Those were removed and F16 was started again in
a new clone. Nothing in the repository changed between the two, apart from
README and specification figures.

The four DEFs came out equal byte for byte to those of the work tree, and
those of releases 1.0 to 1.2 equal those of release 1.3's run F13, before
and after the clock gating.

.. code-block:: text

   sha256 of final.def
   release 1.0  463f606eb7a529342afc6494ae5a4dc37c89e2494acfae0c2455e8de00fdd5a8
   release 1.1  eb4a7d9de2677938702289005c416f1d0bde0385cf0d8e0620b8bd948b668d4b
   release 1.2  1803a768f0224a3189be574555da8c9b737ef7d19f4cfa0ae8e420187338b5d9
   release 1.4  04073291176bb424b05d1361169b907c6376eb84083fed8b7bf1b9b929f4d058

Every level ended SIGNOFF PASS with nothing open. Release 1.4 passed the
lock, the eight rebuilt views, the frozen interface of release 1.2, the
goals, the planted fault of release 1.1's row limit and the record, whose
17 figures lay within 2% of run F15's.

.. code-block:: text

   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gcr_packer_drain: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      8 of 8 items passed, 5 s
   PASS  frozen       4 of 4 items passed, 195 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 168 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gcr_packer_recovery: 32 passed; not applicable: antenna, levels

The own checks passed on all four levels, nine each on releases 1.0 to 1.2
and ten on release 1.4 (37 in all), and release 1.4's views passed the
comparison with release 1.0's.

.. code-block:: text

   check_hold_buffers: PASS: 1156 hold buffers in build/recovery/layout/final.odb (limit 2000), 496 input port buffers sized as delay cells
   compare_release_views: gcr_packer_func.sdc: equal but the insertion table (SS,clk 245.7 -> 250.5, SS,reg_clk 238.1 -> 249.3, FF,clk 150.3 -> 152.7, FF,reg_clk 134.6 -> 142.1)
   compare_release_views: PASS build/handoff against build/handoff_1.0

The make target ended with exit 0. Release 1.4's figures equal those of
run F15: power 192.47 mW, setup at SS +100.8 ps, hold at FF +5.4 ps, cell
area 7,821 um2. Release 1.3 (commit ``ca68a1f``, run F13) is not rebuilt
at this commit, whose recovery level is release 1.4; a clean clone of
``ca68a1f`` rebuilds it.
