.. ----------------------------------------------------------------------------
.. release_1.0.rst: release 1.0 of the packer block
.. ----------------------------------------------------------------------------

==============================
Run F7: release 1.0
==============================

Release 1.0 is commit ``fd9d546``. Run F7 was ``make signoff
SIGNOFF_ARGS=--release`` as one command in a clean clone of that commit,
beside the project's own folder so that the lock check found the locked
limits. It ran synthesis, the layout to GDS with the ECO stage, the hand-off
views, the sign-off command under the release bars, and the own checks, in
21 min 15 s. ``make handoff`` and ``make checks`` were then run again in the
same clone: every view was up to date, and every own check passed again.

The sign-off command ended as follows. Every check passed or had nothing to
judge, nothing was open, the lock matched, the views equalled the committed
ones, and the record check found all 16 figures within 2% of
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 8 s
   PASS  slack        36 of 36 items passed, 186 s
   PASS  drc          3 of 3 items passed, 678 s
   PASS  ir           2 of 2 items passed, 711 s
   PASS  clocks       16 of 16 items passed, 901 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks printed these lines.

.. code-block:: text

   check_skew: PASS: skew at most 80 ps over every sink, 2 modes x 2 corners
   check_slvt: PASS: SLVT share 2.04% is at most 32%
   check_rules: PASS: no violation of rules (a), (b) and (c)
   check_scan: PASS: 96 bits through each of 16 chains arrived after the chain length
   check_xstate: PASS: all 14 control outputs known after reset
   check_lef: PASS: pins, die and supply pins as in the layout; keep-out and reserved tracks open
   check_pin_order: PASS: every pin once, as in the layout, on the edge and in the order of the table
   check_timing_model: PASS: 48 worst slacks of the models within 2 ps of the block, 2 modes x 2 corners

The views that ``make handoff`` built are listed in the following table.
The first five are committed in ``views/``. The GDS, SPEF and netlist stay
build products.

=============================  ============  =====================================
File                           Size (bytes)  Use
=============================  ============  =====================================
``gcr_packer.lef``             1,720,915     LEF abstract
``gcr_packer_pins.csv``        83,471        pin order
``gcr_packer_func.sdc``        6,875         constraints, func
``gcr_packer_shift.sdc``       6,921         constraints, shift
``gcr_packer_*.lib``           3,728,987 to  Liberty models, func and shift at
                               3,753,607     SS and FF (four files)
``gcr_packer.gds``             90,308,618    layout, macros as empty cells
``gcr_packer_SS.spef``         91,035,306    parasitics (one RC model)
``gcr_packer_FF.spef``         91,035,306    parasitics (one RC model)
``gcr_packer.v``               9,031,387     netlist without physical cells
=============================  ============  =====================================

The figures of the release are those of run F6 (``runs/signoff.csv``):
setup slack +94.7 ps at SS, hold slack +5.8 ps at FF, static drop 1.66%,
208.1 mW in the workload run, 61,490 placed instances on a die of
49,674.6 um2. What stays open is listed in the README with its reason.
Nothing of it is a sign-off item.

After the release, two own checks were made stricter: the pin-order check
also holds the pins to the keep-out clearance and equal lane heights
(commit ``503b6b1``), and the timing-model check also compares every single
port (commit ``5049655``). Both were run on the release layout, which the
work tree holds byte for byte, and passed there. Their failure tests pass
8 of 8 cases each.

.. code-block:: text

   check_pin_order: PASS: every pin once, as in the layout, on the edge and in the order of the table, clear of the keep-out, lanes level
   check_timing_model: PASS: 48 worst slacks of the port groups and 5688 of single ports within 2 ps of the block, 2 modes x 2 corners
