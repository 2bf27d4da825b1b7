.. ----------------------------------------------------------------------------
.. release_1.3_layout.rst: hold and power recovery on a new layout
.. ----------------------------------------------------------------------------

==================================================
Runs B4, R6 to R8 and F12: the release 1.3 layout
==================================================

Release 1.3 lays out release 1.2's function anew, on release 1.0's
floorplan, macro places, pins, power grid and reserved tracks, to recover
the hold buffers and the power that release 1.2 carried. The netlist is the
drain level's synthesis, and the RTL, patches and tests are release 1.2's.

1 Breakdown of release 1.2 (run B4)
===================================

Run B4 read the routed database of run E2 (release 1.2) with
``flow/hold_report.tcl`` and ``flow/hold_need.tcl``, and the power table of
sign-off run F10 with ``scripts/power_groups.py``. The hold buffers count as
follows, each under the classes of every endpoint in its fan-out cone.

.. code-block:: text

   Hold buffers in build/drain/layout/final.odb: 6176
   macro buffer lanes                               1615   26.1%
   scan path                                        1540   24.9%
   input port src                                   1413   22.9%
   input port len                                    614    9.9%
   macro length table                                479    7.8%
   flop to flop                                      232    3.8%
   macro queue                                       202    3.3%
   input port axil                                    46    0.7%
   flop to flop + scan path                           30    0.5%
   input port map                                      4    0.1%
   macro buffer lanes + scan path                      1    0.0%

With the hold buffers taken out in memory, and wires estimated from the
placement, only 981 endpoints miss hold at FF. The following table gives
them with the mean components of their worst paths (ps). Skew is the late
capture arrival less the early launch arrival, and the early/late part of
it is what the 5% derate adds to the skew midway between the two. The last
column counts the endpoints under the slack that repair aimed for, 5 ps at
flops and 25 ps at macro inputs.

=================  =======  ======  ======  =====  =====  ==========  ===========  ======  =========
Class              Missing  Median  Worst   Hold   Skew   Early/late  Launch,      CRPR    Under aim
                            miss    miss                              data
=================  =======  ======  ======  =====  =====  ==========  ===========  ======  =========
input port src     555      15.9    24.4    4.2    21.3   22.7        19.1         0.0     576
input port len     256      13.0    22.0    3.6    26.6   24.1        25.1         0.0     256
scan path          92       2.8     26.5    6.4    32.9   23.4        38.3         -5.8    274
input port axil    44       5.7     8.6     4.8    19.5   19.1        26.9         0.0     52
macro lanes        34       2.8     7.5     50.0   10.4   20.1        59.0         -6.1    1,067
macro table        0        n/a     n/a     n/a    n/a    n/a         n/a          n/a     240
macro queue        0        n/a     n/a     n/a    n/a    n/a         n/a          n/a     135
flop to flop       0        n/a     n/a     n/a    n/a    n/a         n/a          n/a     2
=================  =======  ======  ======  =====  =====  ==========  ===========  ======  =========

The need therefore comes from three places. At the input ports it is the
budget, which gives a hold delay of 0 at the mean arrival: the capture
register's late arrival against the early arrival of the register near
the mean, about 23 ps of which the 5% derate on about 150 ps of clock path
at FF explains some 15 ps. At the macros it is the view's 50 ps hold time
against a clock-to-output and data path of 59 ps, which the clock lead of
11 to 20 ps at FF (20.6 to 29.5 ps at SS) did not cover with the 20 ps
macro margin. On the scan paths it is the skew between chain neighbours on
different leaf buffers: 6,520 of 11,495 shift pairs shared a leaf, the
others were -13.9 to +13.7 ps apart at FF, and 88 of the 92 scan misses
were pairs on different leaves. Most of the 6,176 buffers, though, pad
endpoints that met hold: only 981 endpoints missed, and the repair also
keeps slack in hand beyond its margin.

The workload power of run F10, by group, is this.

.. code-block:: text

   group                                cells  internal  switching    total  (mW)
   macros, assumed                                                   106.00
   macro views                             22     63.23       0.22    63.44
   clock network                          757      2.26       4.20     6.46
   registers                            11515     14.71       2.00    16.71
   hold buffers                          6176      1.11       0.37     1.48
   other logic                          34777      3.30       7.87    11.17
   leakage, every cell and macro                                       2.86
   total                                                             208.12
   register clock pins in the clock network's switching, at most: 2.87 mW (5.49 pF)

The macro views' 63.2 mW is the energy of their clock pins, which take 1.345
pJ at every edge in the view, and most of the registers' 14.7 mW of internal
power is that of their clock pins. Both follow the RTL's clocking, which
gates neither. The cells that the layout can change carry about 19 mW.

2 First layout (run R6)
=======================

Run R6 was the first layout of the new level, with the working tree of the
flow before commit ``7fb3337``. It had the macro clock branch (LVT), the
chains ordered by leaf, the BUFx4f leaves and the delay cells released to
hold repair, but margins of 5 ps and 5 ps more at the macros, no delay
cells at the ports and the repair's own padding. It carried 2,926 hold
cells, with setup at SS +63.6 ps and hold at FF +5.4 ps in the flow's
extraction. ``signoff run --only power`` on it read 205.18 mW, and its
activity file served the estimates of the trials below.

3 Trials at the tree and repair stages (runs R7)
================================================

The trials ran the stages after 8_1_stitch in scratch folders, with each
setting changed on its own, and were judged by the flow's timing report, by
``flow/hold_report.tcl`` and by a power estimate at TT with the activity of
run R6 by pin name. The estimate read 0.2 mW above sign-off on R6.

==============================================  ============================================  ============
Setting                                         Result                                        Taken
==============================================  ============================================  ============
leaves BUFx4f, up to 40 registers               clock network -0.85 mW at the tree stage,     yes
                                                skew within 80 ps
setup margin 40 ps (from 5)                     flow setup +63.6 to +121.9 ps, same power     yes, then 78
                                                and area
macro branch with RVT column and pin buffers    lead at FF 27.6 to 28.7 ps at a 45 ps lead    yes
                                                at SS
lead of 50 or 55 ps at SS                       lead at FF 29.4 and 30.3 ps, skew at SS 67.7  no
                                                and 70.9 ps, counts no lower
hold repair of the missed ends alone            timing round 1,201 to 31 cells, in all 1,621  yes
                                                to 451
a delay cell behind each input port's buffer    2,926 to 2,658 cells, before the option       yes
                                                above
placement density 0.70 and 0.80 (from 0.60)     power +0.76 and +0.73 mW                      no
power-driven placement on random inputs         power +0.30 mW                                no
power recovery after setup repair               power +0.06 mW                                no
==============================================  ============================================  ============

The hold margins then went to 8 ps at every stage. The flow's final hold
slack had come 2.5 ps under the margin that the timing round aimed at,
and sign-off read 1.5 ps below the flow on release 1.2.

4 Layout R8 and its sign-off
============================

Run R8 was the first layout by ``make LEVEL=recovery layout``, with setup
margin 40 ps, hold margin 8 ps and 2 ps more at the macros. It carried 616
hold cells and 702 input port buffers sized as delay cells, and the whole
sign-off run on it ended SIGNOFF FAIL with 28 checks passed. Setup at SS
was +120.5 ps, hold at FF +4.96 ps and at SS +26.2 ps, cell area 7,797
um2, power 204.89 mW.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 200 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axil_araddr[4]
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 204.89 (at most 203)
   ERROR record       0 of 1 items passed, 0 s

Setup repair toward the larger margin had hung a gate on the port net of
``axil_araddr[4]`` beside its buffer. The port nets are now kept as they
are from the repair stage on. The worst hold paths at sign-off were macro
inputs at +5.0 ps, where the flow's extraction read 10.2 to 11.7 ps:
sign-off takes 10% off typical-only views, which is 5 ps of the macros'
50 ps hold time, so the macro margin went to 5 ps. The review of the plan
asked for a setup margin derived from the target, 85 ps less the 7.7 ps by
which sign-off read above the flow on release 1.2, so 78 ps, and for a
slew bound on the port delay cells. The own timing-model check then failed
on ``src_tvalid`` by 2.6 to 4.5 ps, whose buffer placement had left 143 um
from its pin. That buffer goes back beside its pin, a port buffer becomes a
delay cell only where it has one load, and the others get one delay cell
behind them.

5 Layout R9 and sign-off run F12
================================

Run R9 is the layout of commit ``da0507b``, and run F12 was
``signoff run signoff/gcr_packer_recovery.toml --record`` on it (30 min 13
s). It ended SIGNOFF OPEN with 30 checks passed, and only the power goal
open.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 231 s
   PASS  electrical   13 of 13 items passed, 281 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 1560 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 232 s
   SIGNOFF OPEN gcr_packer_recovery (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

The ten own checks passed on R9 with the parasitics of run F12: hold
buffers, skew, SLVT share, the three rules, scan shift, reset X, floorplan,
LEF, pin order and timing models. The hold report of R9 is this.

.. code-block:: text

   Hold buffers in build/recovery/layout/final.odb: 958
   Input port buffers sized as delay cells: 523
   input port src                                    372   38.8%
   macro buffer lanes                                275   28.7%
   input port len                                    128   13.4%
   macro queue                                        64    6.7%
   input port axil                                    53    5.5%
   scan path                                          33    3.4%
   flop to flop                                       17    1.8%
   macro length table                                 15    1.6%
   input port map                                      1    0.1%
   check_hold_buffers: PASS: 958 hold buffers (limit 2000), 523 input port buffers sized as delay cells

The power of run F12 by group is this.

.. code-block:: text

   group                                cells  internal  switching    total  (mW)
   macros, assumed                                                   106.00
   macro views                             22     63.23       0.21    63.43
   clock network                          655      1.17       3.90     5.07
   registers                            11515     14.65       1.80    16.45
   hold buffers                           958      0.09       0.28     0.37
   other logic                          34874      3.09       7.74    10.83
   leakage, every cell and macro                                       2.87
   total                                                             205.02

The 3.10 mW saved came from the clock network (1.39 mW: the BUFx4f leaves
with 40 registers, worth 0.85 mW at the tree stage, 102 fewer clock cells,
and RVT pin buffers on the macro branch), the hold cells (1.11 mW, 6,176
cells to 958), the registers' outputs (0.26 mW, mostly the scan wire, 31.2 to 22.4 mm between
chain cells) and the other logic (0.34 mW, new placement and repair).
The target of 203 mW was missed by 2.0 mW and stands in
``signoff/pending``. The three further attempts of section 3 gained
nothing, and the rest of the power sits in clock pins that the RTL leaves
ungated.

The figures before and after are these.

=====================================  ==================  ==================
Figure                                 Release 1.2 (E2,    Release 1.3 (R9,
                                       F10)                F12)
=====================================  ==================  ==================
hold buffers (hold report)             6,176               958
input port buffers as delay cells      0                   523
workload power (mW)                    208.1               205.0
cell area (um2)                        8,365               7,813
placed standard cells                  53,225              48,002
setup slack at SS (ps)                 +90.5               +118.0
hold slack at FF / SS (ps)             +5.4 / +19.3        +7.4 / +26.2
skew over every sink, SS / FF (ps)     47.2 / 29.9         66.8 / 47.3
skew over the registers (ps)           20.5                30.0
port registers from the mean (ps)      9.7                 11.3
macro clock lead at SS / FF (ps)       20.6-29.5 /         38.4-52.4 /
                                       11.2-20.1           17.1-33.0
scan chains (flops)                    16 x 717-733        16 x 719-720
shift pairs on one leaf                6,520 of 11,495     10,967 of 11,499
static drop, worse rail (%)            1.66                1.66
router violations, DRC                 0, 0                0, 0
wire length (mm)                       521.9               495.5
=====================================  ==================  ==================

The skew over every sink is the own check's, with the macros 45 ps ahead
by design; the skew over the registers and the port registers are the
sign-off command's. The layout stages ran in 2 min 21 s in all (placement
10 s, tree 19 s, chain order 6 s, repair 28 s, route 37 s, timing round 20
s, GDS 11 s). The delay cells are HB1xp67 to HB4xp67 (RVT), so the SLVT
share rose only from 2.03% to 3.53%, from the repair's own choices.

Not checked: the hold need on R9 was taken with the port buffers that are
delay cells left in place, and the power saving of each fix is taken from
estimates at the tree stage where the sign-off figure mixes them.
