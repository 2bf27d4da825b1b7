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
level's patched copy) and netlist. The committed report was written again
from the table of F13, the release run of the same layout, after the gate
cost was limited to gates that clock flops; every figure in it came out
the same. The simulator runs the bench's workload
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

2 Change and review
===================

The change is ``eco/clock_gating.patch`` after the drain priority patch.
Each SRAM wrapper clocks its macro through a ``gcr_clock_gate`` on the
wrapper's registered chip enable, with ``scan_en`` as test enable, and the
pending segment copy takes a gated clock on ``start_event``. The recovery
level patches and synthesizes its own copy (41,130 cells against 41,065,
48 clock gates against 25). The locked bench passed on it unchanged
(``signoff run --only design,bench``: 14 of 14 and 16 of 16), and the
equivalence checker proved the stitched netlist of layout R10 equal to it
in 14 s.

The plan (specification, section 15) was reviewed by a reviewer who had
only the requirements, the specification and the planned change. Its 15
cases are section 4 of the design review. The two of medium severity were
the hold lead at FF with the gate's delay in the branch (G4), answered by
the per-macro leads below, and equivalence after the gates are resized
(G9), answered by sign-off's equivalence on R10 and R11. The gates of the
mirrored macros were placed inside the macro before sizing (G8), which the
tree script now avoids.

3 Layouts R10 and R11, sign-off F14 and F15
===========================================

Layout R10 is ``make LEVEL=recovery layout`` on the first tree script. The
macro gates take the place of release 1.3's pin buffers. With the wrapper's
ICGx1 the branch arrived at 332 ps at SS against a target of 205 ps, so
the script sizes each gate from ICGx3 to ICGx5 in RVT, LVT or SLVT, which
met the lead (45.5 ps at SS, 28.3 ps at FF) with no delay chain. The worst
gate enable had 415 ps of setup slack at SS and 83.5 ps of hold slack at
FF. Sign-off run F14 on R10 in the work tree failed only on the pending
power row, which no longer failed, and on the recorded power: 192.32 mW.

Layout R11 adds the fix of G8, and the gates of the mirrored macros now
start on the east side of their pins. It is the release layout. Sign-off
run F15, ``signoff run signoff/gcr_packer_recovery.toml --record`` in the
work tree on R11 (18 min 47 s), ended SIGNOFF PASS with 31 checks passed
and the goal of 203 mW met, after the pending row was removed. Its log
ends::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 212 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gcr_packer_recovery: 31 passed; not applicable: antenna, levels, record

The own checks then ran on R11 with F15's parasitics. ``check-scan``
failed first, because its simulation had a model of the wrapper's ICGx1
alone and the netlist now holds ICGx3 to ICGx5 in three Vt. With
``sim/ICG_ASAP7_75t.v``, a model of every gate size, it passed (16 chains
of 719 to 720 flops, 2 lockup latches), and so did the other nine and the
release-view comparison.

The following table compares release 1.3 (layout R9, sign-off F12 and
F13) with release 1.4 (layout R11, sign-off F15). Power is sign-off's at
the typical corner, split by ``scripts/power_groups.py``.

=====================================  ==================  ==================
Figure                                 Release 1.3         Release 1.4
=====================================  ==================  ==================
workload power (mW)                    205.02              192.47
macros, assumed by the limits (mW)     106.00              106.00
macro views (mW)                       63.43               51.03
clock network (mW)                     5.07                4.97
registers (mW)                         16.45               16.44
hold cells (mW)                        0.37                0.44
other logic (mW)                       10.83               10.73
leakage (mW)                           2.87                2.87
cell area (um2)                        7,813.2             7,821.3
setup slack at SS (ps)                 +118.0              +100.8
hold slack at FF / SS (ps)             +7.4 / +26.2        +5.4 / +18.7
skew over every sink, SS / FF (ps)     66.8 / 47.3         66.4 / 50.1
macro lead at SS (ps)                  38.4 to 52.4        38.0 to 53.6
macro lead at FF (ps)                  17.1 to 33.0        19.4 to 39.6
clock gates                            25                  48
hold cells, with port delay cells      958 + 523           1,156 + 496
scan chains                            16 of 719 to 720    16 of 719 to 720
SLVT share                             3.53%               4.14%
static drop, worse rail                1.66%               1.48%
placed instances                       56,397              56,611
layout stages, GDS included            2 min 21 s          2 min 22 s
=====================================  ==================  ==================

Each group of gates saved about what section 1 estimated, as the next
table gives from the two power tables (F13 and F15). The macro gates take
0.28 mW in all, as sized for the branch, and the 22 pin buffers that they
replace took 0.38 mW. The saving at the macros rests on the typical-only
views, whose clock-pin energy does not depend on the chip enable, and is
an estimate.

==============================  ============  ===========  ============
Gated clock                     Estimated     Measured     Gates' own
==============================  ============  ===========  ============
page buffer A, 8 macros         3.35 mW       3.39 mW      0.105 mW
page buffer B, 8 macros         5.14 mW       5.18 mW      0.095 mW
length table, 4 macros          2.54 mW       2.56 mW      0.050 mW
mapping-update queue, 2 macros  1.27 mW       1.28 mW      0.025 mW
pending segment copy, 53 flops  0.066 mW      0.064 mW     0.0004 mW
==============================  ============  ===========  ============

Setup at SS fell by 17 ps and hold at FF by 2 ps, both within their
targets. The worst setup path runs from the planner's issue counter to the
queue's write buffer, with no new gate on it. Hold cells rose by 198. The
length table and queue macros' inputs took 128 and 110 against 15 and 64,
and their SLVT gates give the lowest leads at FF (19 to 23 ps). The src
ports took 431 against 372.

4 What was not done or not checked
==================================

- No register bank beyond the pending segment copy was gated. On release
  1.4's RTL the 374 groups that would pay for an ideal gate save 2.25 mW
  at most (``runs/activity_release_1.4.rst``, the same report on release
  1.4's RTL with F15's power table), and almost all of them load at every
  edge, so a gate would need new compare logic.
- The macro savings and every macro timing figure rest on typical-only
  views.
- The scan check's first run on R11 failed for want of models of the
  resized gates, as section 3 says. It was run again with them, not
  changed otherwise.
