.. ----------------------------------------------------------------------------
.. drain_eco.rst: functional ECO of release 1.2 (drain priority)
.. ----------------------------------------------------------------------------

=====================================================
Runs B3, E2 and F10: drain priority as an ECO on 1.1
=====================================================

Release 1.2 bounds the destination's wait after back-pressure (gcr_packer
specification, sections 2.5 and 13) by a change of the page assembler's
row limits, made on the routed database of release 1.1. Run B3 is the
testbench of the patch on release 1.1's RTL and on the patched RTL. Run E2
is ``make LEVEL=drain eco-source eco-synth layout``: the patches
``eco/last_error.patch`` and ``eco/drain_priority.patch`` in that order on
a copy of the frozen sources, synthesis of the copy with the same script,
and stages 9_0 to 9_2 on ``build/last_error/layout/final.odb``, all at 4
threads. Run F10 is the whole sign-off command on E2 with
``signoff/gcr_packer_drain.toml`` and ``--record``. It ended SIGNOFF PASS
with 31 checks passed, the planted fault of section 2 caught among them.

1 Cause
=======

A drain read uses all eight macros of its page buffer, so it waits for a
cycle without a fill write to that buffer, and the fill's writes go first
to keep the 6-edge bound. The fill may write rows of the next page into a
buffer while its previous page drains the last six rows. If ``dst_tready``
falls then, the drain stops with its output queue full, and the fill goes
on writing a row in every cycle until it reaches the drain's row. When
``dst_tready`` rises again, the drain cannot read until the fill stops.

The testbench of the patch prints ``FIGURE drain_wait_cycles``, the longest
run of cycles with ``dst_tready`` high, a page under way at the
destination (its beat 0 sent and its last beat not) and no beat sent, and
fails a run whose wait passes 8 cycles. Run B3 ran it on release 1.1's RTL
(``build/last_error/src``) and on the patched RTL. Every wait of more than
8 cycles on release 1.1 ended before one of the last six beats of a page.
``random_4k`` lowers ``dst_tready`` in 15% of the cycles, so its longest
wait was 36 cycles, where run B2 had seen the drain's last read of a page
held for 275 cycles in all.

2 Fix
=====

The patch adds one flop and a term of flops to the row limits of
``rtl/gcr_page_assembler.sv``. The draining buffer is starved when its page
is closed, the drain row is 250 or more, the output queue and the reads in
flight leave room for a read, and a fill write takes the cycle. A starved
drain, or the flop that holds it until the drain row returns to 0 at the
last read, sets that buffer's limit to 1, so that only row 0 flops take
bytes until the drain has finished. The specification derives the bound of
8 cycles in section 13, and every figure below meets it. The patch also
adds the assertion ``read_meets_no_write``, that no drain read and fill
write of one buffer share a cycle. With the busy term taken out of the
read enable in a copy, ``random_4k`` stopped on it at 961 ns.

The backpressure run gained the case of the design review (row D2):
back-pressure of 1, 100 and 300 cycles starting with each of port beats
244 to 255 waiting, one hold a page, in 4 KiB and in 16 KiB units. Units
are 4 bytes short of full size and follow back to back, so the fill
streams, and the row boundary moves within the lanes. The case checks that
a source beat was taken in at least 6 of the 8 cycles before each hold and
that every hold was placed. Port beats 247 to 252 meet drain rows 250 to
255, since a read reaches the port three cycles after it is made. The
reference model has no timing, so the patch leaves it as it is.

.. code-block:: text

   release 1.1
   RESULT drain holds, 4 KiB units, 1-cycle holds, start beats 244 to 255: placed 1 1 1 1 1 1 1 1 1 1 1 1, longest wait 0 0 0 255 255 255 255 255 255 0 0 0
   RESULT drain holds, 4 KiB units, 100-cycle holds, start beats 244 to 255: placed 1 1 1 1 1 1 1 1 1 1 1 1, longest wait 0 0 0 156 156 156 156 156 156 0 0 0
   RESULT drain holds, 4 KiB units, 300-cycle holds, start beats 244 to 255: placed 1 1 1 1 1 1 1 1 1 1 1 1, longest wait 0 0 0 0 0 0 0 0 0 0 0 0
   release 1.2
   RESULT drain holds, 4 KiB units, 1-cycle holds, start beats 244 to 255: placed 1 1 1 1 1 1 1 1 1 1 1 1, longest wait 0 0 0 7 7 7 7 7 7 0 0 0
   RESULT drain holds, 4 KiB units, 100-cycle holds, start beats 244 to 255: placed 1 1 1 1 1 1 1 1 1 1 1 1, longest wait 0 0 0 8 8 8 8 8 8 0 0 0
   RESULT drain holds, 16 KiB units, 1-cycle holds, start beats 244 to 255: placed 1 1 1 1 1 1 1 1 1 1 1 1, longest wait 0 0 0 8 8 8 7 7 7 0 0 0
   RESULT drain holds: 72 of 72 placed, longest drain wait 8 cycles, before beat 250

The 16 KiB lines of release 1.1 equal its 4 KiB lines. A hold of 300
cycles lets the fill reach the drain's row before ``dst_tready`` rises, so
neither release waits after it. On release 1.1's RTL the patched testbench
fails 9 of the 12 runs on the bound (``workload``, ``length_errors`` and
``registers`` pass), and the ECO configuration keeps that as a planted
fault of the sign-off command (``tests/faults/drain_release_1_1.patch``).

3 Before and after in the testbench
===================================

The drain wait of every run and the destination's bytes a cycle, counted
over the cycles with ``dst_tready`` high and a page under way or beat 0
offered, are given in the following table (run B3, seed as in the bench
list). Runs with random stalls draw their stalls from the design's timing,
so the two releases do not see the same stall pattern.

==================  ===========  ===========  ============  ============
Run                 Wait, 1.1    Wait, 1.2    Bytes, 1.1    Bytes, 1.2
==================  ===========  ===========  ============  ============
workload            0            0            64.00         64.00
random_4k           36           8            54.18         63.19
random_16k          35           8            54.30         63.05
page_splits         140          8            50.55         63.59
crc_errors          24           7            63.33         63.83
length_errors       0            0            n/a           n/a
backpressure        255          8            57.40         63.68
flush               54           8            61.50         63.64
resets              38           8            61.80         63.85
registers           0            0            n/a           n/a
segments            3            3            n/a           n/a
random_mixed        25           8            58.36         63.43
==================  ===========  ===========  ============  ============

The new cost falls on the source, which waits from the close of the rows
until two edges after the drain's last read. Over the drain hold case
the source was held (``src_tvalid`` high and ``src_tready`` low) for 5,152
cycles in 24,399 with 4 KiB units, against 7,528 in 26,775 on release 1.1,
and for 5,169 in 24,658 with 16 KiB units, against 7,542 in 27,031. The
source waits less in all, because release 1.1's fill later waited for the
delayed drain. The workload run keeps 64.0 bytes a cycle.

4 Shared ECO stages
===================

Release 1.1's stages were named for it. They are now one set of scripts
(``scripts/eco.mk``, ``flow/eco_patch.tcl``, ``flow/eco_room.tcl`` and
``flow/eco_route.tcl``), whose inputs are the start layout folder, the old
and new synthesis netlists and the change's name and cell prefix, set per
level in the Makefile. The chain choice and the load split of section 5
are options that only the drain level sets. The cone proofs moved from
ABC to the equivalence checker (``tools/README.rst``). With both changes,
``make LEVEL=last_error layout`` rebuilt release 1.1's layout to the same
DEF as the old scripts gave in runs E1 and F9, and the edit script and the
cone reports of stage 9_0 came out byte for byte as before.

.. code-block:: text

   sha256 of build/last_error/layout/final.def
   old scripts (E1, F9)   eb4a7d9de2677938702289005c416f1d0bde0385cf0d8e0620b8bd948b668d4b
   shared scripts         eb4a7d9de2677938702289005c416f1d0bde0385cf0d8e0620b8bd948b668d4b

5 Patch and layout
==================

Synthesis of the patched copy gave 41,087 cells. The cone comparison of
stage 9_0 found 16 changed endpoints, the D pins of bits 0 to 7 of
``row_limit_a`` and ``row_limit_b`` in ``u_assembler``. The 7,547 other
endpoints that synthesis restructured were proved equal in function and
keep their routed logic.

.. code-block:: text

   endpoints: 25451 in the new netlist, 7563 differ in structure, 7547 of them proved equal in function, 16 changed
   cells added: 22 (1 registers, 21 cone cells); cells removed: 11; registers reconnected: 16;
   nets reused: 21 (8 of them proved equal in function, the rest in structure); nets added: 22
   patched netlist: 25435 endpoints of the new netlist (scan_out aside), 17278 equal in structure, 8157 proved equal in function, 0 faults

Stage 9_1 placed the 22 cells with every start cell locked. The flop
``drain_starved`` hangs on the nearest ``clk`` leaf buffer and joined the
shortest of the chains whose stitch adds at most 10 um of scan wire
(chain 11, 718 to 719 flops, 0.6 um). The flops of each chain, from
``scan_chains.txt`` without the two lockup latches, are given below.

.. code-block:: text

   release 1.1  718 718 718 719 718 717 718 728 718 733 719 718 717 718 717 718
   release 1.2  718 718 718 719 718 717 718 728 718 733 719 719 717 718 717 718

The longest chain stays at 733 flops and its lockup latch. Release 1.1's
record and README counted the lockup latches of chains 9 and 12 with the
flops, and so gave 734 for the longest chain.

Stage 9_2 routed the changed nets incrementally. Its timing round first
split the loads of release 1.1's worst setup path. That path at SS runs
through the inverter ``rebuffer31`` of the LAST_ERROR read mux, and the
flop ``control_reset`` that drives it also drove 18 other loads. The round
moved those 18 loads to a new buffer ``drain_split_1`` (BUFx4f) beside
them, which took the read cone's worst flow slack from +30.8 to +94.2 ps.
No end was then short of the flow's margins, so no hold buffer was added.
The layout had 0 router violations and 0 antenna faults.

The cells and wires that changed are given in the following table. The
first five figures are the sign-off command's against release 1.1's DEF.
The fill figures come from ``scripts/layout_changes.py``.

===============================  ========  ==========================================
Figure                           E2, F10   Derivation of the goal
===============================  ========  ==========================================
cells added                      23        1 flop, 21 cone cells, 1 buffer
cells removed                    11        cells without a load after the patch
start cells resized              0         none may change
start cells moved                0         none may move
nets rerouted                    65        23 new nets, 11 removed, 29 whose pins
                                           changed, 2 that the router rewired
filler and decaps added          73        not a goal
filler and decaps removed        26        not a goal
===============================  ========  ==========================================

The 11 removed cells are the old row-limit logic of ``u_assembler``. They
stand by name under ``except`` in the ``[frozen]`` table, with the new flop
as a new clock sink. Pins, pin order, outline, rows, tracks, the reserved
tracks, the power grid and the macros are unchanged.

6 Before and after the ECO
==========================

The figures before the ECO are those of release 1.1 (runs E1, F8 and F9),
and those after it are from runs E2 and F10, as the following table gives
them with the run of each.

=======================================  ==================  ==================
Figure                                   Release 1.1         Release 1.2
=======================================  ==================  ==================
setup slack at SS, sign-off (ps)         +55.6 (F8)          +90.5 (F10)
hold slack at FF, sign-off (ps)          +5.4 (F8)           +5.4 (F10)
hold slack at SS, sign-off (ps)          +19.3 (F8)          +19.3 (F10)
setup slack at SS, flow (ps)             +30.8 (E1)          +82.8 (E2)
hold slack at FF, flow (ps)              +6.9 (E1)           +6.9 (E2)
skew over every sink, SS / FF (ps)       47.1 / 29.8 (F8)    47.2 / 29.9 (F10)
port registers from the mean, SS (ps)    8.0 (F8)            9.7 (F10)
power, workload (mW)                     208.1 (F8)          208.1 (F10)
static drop, worse rail (%)              1.66 (F8)           1.66 (F10)
DRC                                      0 (F8)              0 (F10)
placed instances                         61,608 (E1)         61,620 (E2)
=======================================  ==================  ==================

The worst setup path at SS now runs from ``u_registers.count_low[1][2]``
to ``count_low[1][15]`` (+90.5 ps), outside the read cone. It was +104.5
ps in release 1.0, and release 1.1's read mux loads the flop's output. The
split left it alone, because its transition (89 ps) is under the split's
limit and its endpoint is not named. Port registers lie 9.7 ps from the
mean arrival at SS (8.0 in release 1.1), within the limit of 46.9 ps.

Run E2 took 1 minute 58 seconds from a clean folder: 21 s for the cone
comparison, 4 s for the placement, 22 s for routing and the timing round
and 14 s for the GDS, the rest for the patch and synthesis. Run F10 took
26 minutes at 8 jobs, of which the planted fault took 4.

7 Not done
==========

The drain hold case runs with one seed. It does not aim a FLUSH or a core
reset at the cycles in which the rows are closed (design review rows D6
and D8), and those rest on the flush and resets runs' random timing. The
source's wait is measured over the whole hold case, not for each hold.
