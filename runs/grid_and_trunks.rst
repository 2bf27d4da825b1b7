.. ----------------------------------------------------------------------------
.. grid_and_trunks.rst: power grid stacks and clock trunk layers
.. ----------------------------------------------------------------------------

=========================================
Runs R2 and F2: grid stacks, trunk layers
=========================================

Run F1 left two real misses: static drop of 6.24% (VSS) and 5.68% (VDD)
against 2.5%, and 78 violations of the clock-trunk rule.

The sign-off current maps of F1 (``ir/VDD.current.csv``) were read
segment by segment around the worst macro. Most of the drop sat in the
single-cut stacks from M5 to M8 (about 1.2 mA each under the macros) and in
the 0.16 um M8 stripes. There were only 921 stacks a net. A second cut row
was tried first: it cut the flow's estimate to 1.81%, but it widens each M6
pad past 0.033 um, which then needs 0.072 um to the reserved track beside
it, and the router's check found 7,166 M6 spacing markers. That variant was
dropped. The grid now has 0.64 um M8 stripes at a 2.56 um pitch, which
gives four times the single-cut stacks.

The trunk nets into the clock gates had been routed on M2 to M5, because
the router's clock layer range leaves out nets that reach a clock pin of a
register or a gate. Every trunk net now gets the M6-M7 range of its own in
the clock-tree stage.

Run R2 is the flow of commit ``343333e`` on the RTL of commit
``4542717``. Its figures against R1 are given in the following table.

===================================  ============  ============
Figure                               R1            R2
===================================  ============  ============
setup at SS, flow (ps)               +78.3         +67.3
hold at FF, flow (ps)                +10.5         +10.3
clk skew at SS, flow (ps)            20.7          20.2
drop estimate VDD / VSS (%)          5.53 / 6.05   1.69 / 1.64
rule report (a) / (b) / (c)          78 / 0 / 0    0 / 0 / 0
overflow, router violations          0, 0          0, 0
===================================  ============  ============

The drop estimate is the flow's own (``make ir-report``: flat activity,
macros at their budget); it read 5.53% and 6.05% on R1, where sign-off
read 5.68% and 6.24%.

Run F2 is the whole sign-off command on the layout of R2, with
``--record`` (``runs/signoff.csv`` holds its figures). Every check
passed, static drop included, and the only failure was the pending row
for the drop, under which nothing failed any more, so the row was
removed. Setup slack was +74.8 ps and hold slack +7.4 ps over both modes
and all corners. The project's own checks on the same layout all passed:
skew at most 25.9 ps over every sink with the parasitics that sign-off
extracted (18.6 ps at FF), SLVT 1.56%, rules (a), (b) and (c) at zero,
all 16 chains shifting, and every control output known after reset.

Run F3 repeated the whole sign-off command on the same layout with the
pending row removed. It ended SIGNOFF PASS, with 29 checks passed and 5 not
applicable (frozen, antenna, rebuilt, levels, faults).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gcr_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: static drop 1.66% (11.6 mV) on the worse rail, setup slack
+74.8 ps, hold slack +7.4 ps, clock skew 20.2 ps over the registers, port
registers within 8.5 ps of the mean arrival, clock slew 25.3 ps, power
208.4 mW, 54,864 placed cells, 0 DRC and 0 router violations.

Run F4 was ``make signoff`` as one command in a clean clone of commit
``326510c`` (16 min 58 s). It rebuilt synthesis and the layout, the
sign-off command ended SIGNOFF PASS with the record check matching
``runs/signoff.csv`` (16 of 16 figures), and the five own checks passed:
skew, SLVT share (1.56%), the rule report (0, 0, 0), the scan shift and the
reset X-state check.
