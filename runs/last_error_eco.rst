.. ----------------------------------------------------------------------------
.. last_error_eco.rst: functional ECO of release 1.1 (LAST_ERROR)
.. ----------------------------------------------------------------------------

===================================================
Runs E1 and F8: LAST_ERROR as an ECO on release 1.0
===================================================

Release 1.1 adds the LAST_ERROR register (gcr_packer specification,
sections 2.7 and 12) to the routed database of release 1.0 without a new
floorplan, placement or clock tree. Run E1 is ``make LEVEL=last_error
layout``: the patch ``eco/last_error.patch`` on a copy of the frozen
sources, synthesis of that copy with the same script, and stages 9_0 to 9_2
on ``build/layout/final.odb``, all at 4 threads. Run F8 is the whole
sign-off command on E1 with ``signoff/gcr_packer_last_error.toml`` and
``--record``. It ended SIGNOFF PASS with 30 checks passed.

1 Patch
=======

Synthesis of the patched copy gave 41,195 cells against 41,035 for release
1.0, and it restructured cones far from the change. The cone comparison of
stage 9_0 (``scripts/patch_cones.py``) pairs every endpoint of the two
netlists by register, port and macro pin.

.. code-block:: text

   endpoints: 25449 in the new netlist, 8038 differ in structure, 8022 of them proved equal in function, 16 changed
   cells added: 190 (29 registers, 161 cone cells); cells removed: 108; registers reconnected: 16;
   nets reused: 195 (24 of them proved equal in function, the rest in structure); nets added: 190

The 16 changed endpoints are the D pins of ``u_registers.rdata_q`` bits 0 to
14 and 31, the bits that the new read-mux entry sets. The 8,022 restructured
endpoints keep their routed logic. After stage 9_2 the patched netlist was
compared with the new synthesis netlist again: of its 25,433 endpoints,
17,322 are equal in structure, 8,111 were proved equal in function, and none
differs. The sign-off equivalence check then proved the final netlist
against the patched synthesis.

2 Testbench and mutants
=======================

The patch adds LAST_ERROR to the reference model and checks it in the
testbench, whose bench list stays at the 12 runs that sign-off allows. In
the CRC and length runs ``map_ready`` is held after each errored update
until a LAST_ERROR read taken two or more edges after the transfer has
matched the model, and a read one edge after must still show the old value.
The resets run checks the value across the register reset alone, at 0
while CORE_IN_RESET reads 1, and at 0 with VALID 0 after a core reset. The
registers run reads 0x038 after reset, after a write and in reset.

.. code-block:: text

   crc_errors     RESULT LAST_ERROR: 190 errored updates, 190 checked
   length_errors  RESULT LAST_ERROR: 22 errored updates, 22 checked
   resets         RESULT LAST_ERROR beside core resets: 45 reads in reset, 3 before, 2 at offset 4

On the release 1.0 RTL this testbench, before the two mutant checks below
were added, failed 617 LAST_ERROR checks in five runs and no other check. Fourteen hand-made mutants of the new logic
were all caught.

The ``map_ready`` holds moved the timing of the CRC run, so control mutant
93 (``gcr_page_assembler.sv:597``, the last flag of a kept output entry
shifting while ``dst_tready`` is low) was no longer caught by chance. The
backpressure run gained a check that holds ``dst_tready`` low with beat 253
or 254 at the head on ten pages and requires ``dst_tlast`` on beat 255 alone.
That moved the random stream, and mutant 24 (``issued_keep[51]`` stuck at 1
on buffer A) then survived. The flush run gained a step that sends short
flushed pages behind full pages with a non-zero byte 51 in row 0, and checks
that byte 51 of each short page reads 0. Each check fails on its hand-made
mutant with its own message, and each counts its placements and fails when
they did not happen. The mutant results on the patched design are given in
the following table.

===============================  ========  ============  ==========
Testbench                        All (30)  Control (20)  Survivors
===============================  ========  ============  ==========
LAST_ERROR checks (run F8)       30        18            93, 108
with the page-end stall check    29        19            24, 108
with the short-page check        30        19            108
===============================  ========  ============  ==========

The second and third rows come from the sign-off command's design, bench,
coverage and mutant checks on working copies of the patch. Run F9 ran the
committed patch and gave the third row again (30 of 30, 19 of 20, lines
99.5% and branches 98.0% covered). Mutant 108 is the survivor of release
1.0 that run B2 settles (``runs/control_mutant.rst``).

3 Placement, clock and scan
===========================

Stage 9_1 placed the 190 cells at the centre of the pins they connect and
legalized them with every start cell locked. Only filler and decap cells
under the new cells and their padding sites were taken out. The 29 flops
hang on the nearest leaf buffers of the ``clk`` tree, and each was stitched
into the nearest chain between two ``clk`` flops, so no lockup latch was
added. The chain lengths are given below.

.. code-block:: text

   before  718 718 718 718 718 717 718 717 718 718 718 718 718 718 717 718
   after   718 718 718 719 718 717 718 728 718 734 719 718 718 718 717 718

The longest chain (734) is 2.4% longer than the shortest (717), within the
10% of the specification.

4 Routing and the timing round
==============================

Stage 9_2 routed the changed nets with incremental global and detailed
routing. Against the flow's margins of 5 ps, four ends at FF were short,
and one was negative (-3.0 ps at the SI pin of ``u_registers.last_error[6]``).
The timing round repaired those ends alone.
A first version of the round also applied the extra hold margin of the
macro pins, which buffered macro inputs that release 1.0 signed off as they
stand. It was changed before run E1, so that the round aims at the plain
margins with which the ends were counted. Repair inserted 36 hold buffers
and resized 2 new cells. ``flow/hold_report.tcl`` puts all 36 on scan paths
(1,504 buffers there before, 1,540 after). The layout then had 0 router violations and 0
antenna faults, and all 16 chains traced from ``scan_in`` to ``scan_out``
as ``scan_chains.txt`` lists them.

The cells and wires that changed are given in the following table. The
first five figures are the sign-off command's, against the release 1.0 DEF.
Fill comes from ``scripts/layout_changes.py``, since the command does not
count it.

===============================  ========  ==========================================
Figure                           E1, F8    Derivation of the goal
===============================  ========  ==========================================
cells added                      226       29 flops, 161 cone cells, 36 hold buffers
cells removed                    108       cells without a load after the patch
start cells resized              0         none may change
start cells moved                0         none may move
nets rerouted                    1,003     567 nets whose pins changed, and 436
                                           others that the router rewired
filler and decaps added          732       not a goal
filler and decaps removed        264       not a goal
===============================  ========  ==========================================

The goals of the ECO configuration take these figures as bounds, so that
any later change of the patch shows. Of the 1,003 rerouted nets, 226 are new
and 341 changed their pins. The other 436 kept their pins. The router moves
neighbours to make room for new wires, and the repair's incremental global
route removed the detailed wires of 1,344 nets (warning GRT-1347), which
the detailed route then wired again, mostly as before. The router's
commands offer no way to hold those wires on a routed database.
The 108 removed cells are 95 cells of the old read mux in ``u_registers``,
eight in ``u_planner`` that fed only that mux, and five repair buffers of
those nets. They stand by name under ``except`` in the ``[frozen]`` table,
with the 29 new flops as new clock sinks. Pins, pin order, outline, rows,
tracks, the reserved tracks, the power grid and the macros are unchanged.

5 Before and after
==================

The figures before the ECO are those of release 1.0 (runs F5 to F7, one
layout), and the figures after it are those of runs E1 and F8, as the
following table gives them with the run of each. The skew over every sink
comes from the own skew check on the parasitics of the sign-off run named.

=======================================  ==================  ==================
Figure                                   Release 1.0         Release 1.1
=======================================  ==================  ==================
setup slack at SS, sign-off (ps)         +94.7 (F7)          +55.6 (F8)
hold slack at FF, sign-off (ps)          +5.8 (F7)           +5.4 (F8)
hold slack at SS, sign-off (ps)          +19.1 (F7)          +19.3 (F8)
setup slack at SS, flow (ps)             +85.4 (R4)          +30.8 (E1)
hold slack at FF, flow (ps)              +7.3 (R4)           +6.9 (E1)
skew over every sink, SS / FF (ps)       47.1 / 29.5 (F5)    47.1 / 29.8 (F8)
port registers from the mean, SS (ps)    8.8 (F7)            8.0 (F8)
power, workload (mW)                     208.1 (F7)          208.1 (F8)
static drop, worse rail (%)              1.66 (F7)           1.66 (F8)
DRC                                      0 (F7)              0 (F8)
hold buffers                             6,140 (R4)          6,176 (E1)
die area (um2)                           49,674.6 (F7)       49,674.6 (F8)
=======================================  ==================  ==================

Setup slack fell by 39.1 ps, to the new read-mux cone. Its worst path runs
from ``control_reset`` through the existing inverter ``rebuffer31``, which
the cone reused and which now drives 12 loads, and a new OR3 with 15 loads,
into ``u_registers.rdata_q[19]``. It meets the limit, and the flow's margin
of 5 ps, so the round did not repair it.

6 Run time
==========

The stage times of E1 are set against the full layout of release 1.0
(``build/layout/logs``) in the following table.

================================  =========  =====================================
Step                              Time (s)   Full layout, for comparison (s)
================================  =========  =====================================
synthesis of the patched copy     18         18 (synthesis)
9_0 cone comparison               25         116 (floorplan to ECO stage)
9_1 patch and placement           3
9_2 route and timing round        19
cone checks of 9_1 and 9_2        about 30
GDS                               9          10
================================  =========  =====================================

The whole ECO took about two minutes of wall time, against about two and a
half for the full layout. On this flow the full layout is already fast, so
the ECO saves little time. What it saves is the placement and clock tree of
release 1.0, which the chip top has already timed.

7 Unchecked and weak
====================

* The cone comparison treats register outputs as free inputs. A difference
  that shows only in unreachable states would be patched rather than kept,
  which is safe but costs cells.
* 436 rerouted nets kept their pins and were rewired by the router, not by
  the change. A flow that holds other wires would need a scratch session that
  splices the new wiring into the DEF, which was not tried.
* The timing round lifts the filler near the short ends while repair runs
  and puts it back under the same names and places, so the database deletes
  and recreates those cells although the DEF shows no change.
* Chains take the new flops by nearness, not by length: chain 9 took 16 of
  the 29.
* The setup slack at SS fell to +55.6 ps on the new cone, as section 5
  says.
