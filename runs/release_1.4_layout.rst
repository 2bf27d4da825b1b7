.. ----------------------------------------------------------------------------
.. release_1.4_layout.rst: clock gating and layout of release 1.4
.. ----------------------------------------------------------------------------

===========================================
Release 1.4: clock gating of macros (runs)
===========================================

Release 1.3 (commit ca68a1f) met every target but the workload power,
205.0 mW against 203 mW. These runs measure where the clock power goes on
the workload, gate the macro clocks and one register bank in the RTL, and
lay the result out on the recovery level.

1 Activity of release 1.3 (run A1)
==================================

Run A1 is ``make LEVEL=drain activity-report`` with ``ACTIVITY_POWER`` set
to the power table of sign-off run F12, on release 1.3's RTL (the drain
level's patched copy) and netlist. The simulator runs the bench's workload
test at the 0.937 ns period with a full dump, and
``scripts/activity_report.py`` samples every register, chip enable and gate
enable just before each of the 3,285 ``clk`` edges. The whole report is
``runs/activity_release_1.3.rst``. Its power figures are the table's, at
the typical corner.

The chip enables are high in 77.6% to 85.4% of the edges, as the table
below gives. The workload is busy in about 78% of its edges (most busy
registers change in 77.7% to 78.3%), and every macro is enabled through
nearly all of that time. A macro's view charges 1.345 pJ at
each clock edge whether its chip enable is high or not, 2.87 mW a macro at
1.067 GHz, so a gate on the chip enable saves that share of the edges
without it.

===========================  ======  ==========================  =====================
Macros                       Count   Chip enable high (% edges)  Saving if gated (mW)
===========================  ======  ==========================  =====================
page buffer A (lanes 0-7)    8       85.4                        0.42 each
page buffer B (lanes 0-7)    8       77.6                        0.64 each
length table                 4       77.9                        0.64 each
mapping-update queue         2       77.9                        0.64 each
all 22                       22                                  12.30
===========================  ======  ==========================  =====================

The RTL already has 25 clock gates, with 3,392 flops behind them. Eleven
are open in 78.3% of the edges (the planner's check, descriptor head, half,
issue, load head, loop, loop count, prefix and table write data stages, and
the queue's output and write data), 4 in 19.8% (the planner's raw entries)
and 10 in under 1% (row-zero pages, segment tables, held queue entries and
the descriptor and load tails). Each gate takes 0.38 to 2.18 uW.

The other 8,121 flops (u_assembler 3,844, u_aligner 2,608, u_queue 742,
u_registers 377, u_crc 337, u_planner 140 and 73 at the top) are behind no
gate. The median flop whose register never changed takes 1.288 uW, its
clock pin's power. The report lists all 546 register groups with the share
of edges after which any bit changed. An ideal gate on each group that
would pay for itself, opened only on the edges where a bit changes, would
save 2.38 mW in all, spread over 392 groups. The large groups change at
nearly every busy edge (``open_row`` and ``output_data``, 512 flops each at
78%, about 0.14 mW each), and the rarely changing 64-bit groups
(``byte_mask``, ``land_macro``, ``land_flops`` and the fill masks, about
0.08 mW each) load at every edge with no enable of their own, so a gate
would need new compare logic. Of the groups with a load enable in the RTL,
the pending segment copy at the top pays best: ``segment_id``,
``segment_page_base`` and ``segment_unit_size`` load only on a START
(53 flops, 0.1% of the edges), for about 66 uW.

The macros are therefore the change, and the register banks add little: a
gate on each macro's registered chip enable for an estimated 12.3 mW, and
one on the pending segment copy for 66 uW. The macro figure rests on the
typical-only view, whose clock-pin energy does not depend on the chip
enable, and is an estimate.
