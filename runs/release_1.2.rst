.. ----------------------------------------------------------------------------
.. release_1.2.rst: release 1.2 of the packer block
.. ----------------------------------------------------------------------------

==============================
Run F11: release 1.2
==============================

Release 1.2 is commit ``3e74908``. Run F11 was ``make signoff
SIGNOFF_ARGS=--release`` as one command in a clean clone of that commit,
beside the project's own folder so that the lock check found the locked
limits. It rebuilt release 1.0's synthesis, layout and views, applied the
LAST_ERROR patch to a copy and ran release 1.1's ECO on the routed release
1.0 database, applied the drain priority patch after it to a second copy
and ran release 1.2's ECO on the routed release 1.1 database, built the
views of each level, and ran the sign-off command under the release bars
and the own checks on all three levels, then the release-view comparison,
in 79 min 31 s. The three DEFs came out equal byte for byte to those of
the work tree (runs R4, E1 and E2).

.. code-block:: text

   sha256 of final.def
   release 1.0  463f606eb7a529342afc6494ae5a4dc37c89e2494acfae0c2455e8de00fdd5a8
   release 1.1  eb4a7d9de2677938702289005c416f1d0bde0385cf0d8e0620b8bd948b668d4b
   release 1.2  1803a768f0224a3189be574555da8c9b737ef7d19f4cfa0ae8e420187338b5d9

All three sign-off runs ended SIGNOFF PASS with nothing open. For release
1.2 the lock matched, the views equalled the committed ones, the frozen
release 1.1 layout and the ECO goals held, the planted fault was caught,
and the record check found all 17 figures within 2% of
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 8 s
   PASS  bench        16 of 16 items passed, 231 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  frozen       6 of 6 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 222 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gcr_packer_drain: 32 passed; not applicable: antenna, levels

Releases 1.0 and 1.1 passed as in runs F7 and F9. Release 1.1's
configuration now names only its pin order and SDC files as rebuilt views,
since ``views/`` holds release 1.2's.

.. code-block:: text

   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults

The own checks passed on all three levels with the same lines, apart from
the SLVT share (2.04% on release 1.0, 2.03% on 1.1 and 1.2) and the scan
flop count of the floorplan check. These are release 1.2's.

.. code-block:: text

   check_skew: PASS: skew at most 80 ps over every sink, 2 modes x 2 corners
   check_slvt: PASS: SLVT share 2.03% is at most 32%
   check_rules: PASS: no violation of rules (a), (b) and (c)
   check_scan: PASS: 96 bits through each of 16 chains arrived after the chain length
   check_xstate: PASS: all 14 control outputs known after reset
   check_floorplan: PASS build/drain/layout/final.def
   check_lef: PASS: pins, die and supply pins as in the layout; keep-out and reserved tracks open
   check_pin_order: PASS: every pin once, as in the layout, on the edge and in the order of the table, clear of the keep-out, lanes level
   check_timing_model: PASS: 48 worst slacks of the port groups and 5688 of single ports within 2 ps of the block, 2 modes x 2 corners
   compare_release_views: gcr_packer_func.sdc: equal but the insertion table (SS,clk 245.7 -> 245.9, SS,reg_clk 238.1 -> 238.0, FF,clk 150.3 -> 150.5)
   compare_release_views: PASS build/handoff against build/handoff_1.0

The views that ``make handoff`` built are listed in the following table.
The first five are committed in ``views/``. The GDS, SPEF and netlist stay
build products.

=============================  ============  =====================================
File                           Size (bytes)  Use
=============================  ============  =====================================
``gcr_packer.lef``             1,723,899     LEF abstract
``gcr_packer_pins.csv``        83,471        pin order, equal to release 1.0's
``gcr_packer_func.sdc``        6,875         constraints, func
``gcr_packer_shift.sdc``       6,921         constraints, shift
``gcr_packer_*.lib``           3,724,873 to  Liberty models, func and shift at
                               3,752,400     SS and FF (four files)
``gcr_packer.gds``             90,690,642    layout, macros as empty cells
``gcr_packer_SS.spef``         91,647,238    parasitics (one RC model)
``gcr_packer_FF.spef``         91,647,238    parasitics (one RC model)
``gcr_packer.v``               9,045,909     netlist without physical cells
=============================  ============  =====================================

The figures of the release are those of runs F10 and F11: setup slack
+90.5 ps at SS, hold slack +5.4 ps at FF and +19.3 ps at SS, a drain wait
of at most 8 cycles, static drop 1.66%, 208.1 mW in the workload run,
61,620 placed instances on the die of release 1.0, 30 of 30 mutants and 19
of 20 control mutants caught, and 99.5% of lines and 99.0% of branches
covered. What stays open is listed in the README with its reason. Nothing
of it is a sign-off item.
