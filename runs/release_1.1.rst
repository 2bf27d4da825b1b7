.. ----------------------------------------------------------------------------
.. release_1.1.rst: release 1.1 of the packer block
.. ----------------------------------------------------------------------------

==============================
Run F9: release 1.1
==============================

Release 1.1 is commit ``a99d54b``. Run F9 was ``make signoff
SIGNOFF_ARGS=--release`` as one command in a clean clone of that commit,
beside the project's own folder so that the lock check found the locked
limits. It rebuilt release 1.0's synthesis, layout and views, applied the
LAST_ERROR patch to a copy, synthesized it, ran the ECO stages on the
routed release 1.0 database, built release 1.1's views, and ran the sign-off
command under the release bars and the own checks on both levels, then the
release-view comparison, in 39 min 49 s. Release 1.0's DEF and the ECO's DEF
came out equal byte for byte to those of the work tree (runs R4 and E1).

Both sign-off runs ended SIGNOFF PASS with nothing open. For the ECO level
the lock matched, the views equalled the committed ones, the frozen layout
and the ECO goals held, and the record check found all 16 figures within
2% of ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 8 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  frozen       6 of 6 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  ir           2 of 2 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 693 s
   PASS  drc          3 of 3 items passed, 695 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults

The base level, release 1.0's layout, passed as in F7 with its figures.

.. code-block:: text

   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks printed the same lines on both levels, apart from the SLVT
share (2.04% on release 1.0, 2.03% on 1.1). These are the ECO level's.

.. code-block:: text

   check_skew: PASS: skew at most 80 ps over every sink, 2 modes x 2 corners
   check_slvt: PASS: SLVT share 2.03% is at most 32%
   check_rules: PASS: no violation of rules (a), (b) and (c)
   check_scan: PASS: 96 bits through each of 16 chains arrived after the chain length
   check_xstate: PASS: all 14 control outputs known after reset
   check_floorplan: PASS build/last_error/layout/final.def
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
``gcr_packer.lef``             1,721,360     LEF abstract
``gcr_packer_pins.csv``        83,471        pin order, equal to release 1.0's
``gcr_packer_func.sdc``        6,875         constraints, func
``gcr_packer_shift.sdc``       6,921         constraints, shift
``gcr_packer_*.lib``           3,725,225 to  Liberty models, func and shift at
                               3,752,016     SS and FF (four files)
``gcr_packer.gds``             90,648,764    layout, macros as empty cells
``gcr_packer_SS.spef``         91,590,730    parasitics (one RC model)
``gcr_packer_FF.spef``         91,590,730    parasitics (one RC model)
``gcr_packer.v``               9,044,470     netlist without physical cells
=============================  ============  =====================================

The figures of the release are those of runs F8 and F9, which are equal:
setup slack +55.6 ps at SS, hold slack +5.4 ps at FF and +19.3 ps at SS,
static drop 1.66%, 208.1 mW in the workload run, 61,608 placed instances
on the die of release 1.0, 30 of 30 mutants and 19 of 20 control mutants
caught, and 99.5% of lines and 98.0% of branches covered. What stays open
is listed in the README with its reason. Nothing of it is a sign-off item.
