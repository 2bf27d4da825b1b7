.. ----------------------------------------------------------------------------
.. release_1.5_layout.rst: the 1.2 GHz grade of release 1.4 (runs)
.. ----------------------------------------------------------------------------

============================================
Release 1.5: the 1.2 GHz grade (runs)
============================================

Release 1.4 (commit 18be31a, layout R11) is signed off at 1.067 GHz with
+100.8 ps of setup slack at SS. These runs time it at the 1.2 GHz grade's
clocks (``clk`` 0.833 ns, ``reg_clk`` 1.666 ns), then synthesize and lay out
the same function on the grade's own level and sign it off. The grade's
plan is section 16 of the specification, and its review section 5 of the
design review.

1 Release 1.4 at the grade's clocks (run T1)
============================================

Run T1 is sign-off's timing alone on R11 under the grade's configuration,
with the files of commit 99ae89f before they were committed, then the
grouping of its endpoint slacks by class, which was run as the script that
``make timing-classes`` now calls::

    signoff run signoff/gcr_packer_1200mhz.toml -D layout=build/recovery/layout \
        --only timing --out build/probe_r11
    make LEVEL=1200mhz timing-classes CLASS_RUN=build/probe_r11 \
        CLASS_DB=build/recovery/layout/final.odb

Its functional SDC still gave the scan ports 416 ps, which touches only the
scan port class.

Sign-off read::

    FAIL  slack        35 of 36 items passed, 284 s
            fail setup/func/SS: -0.003238 ns (at least 0), u_planner.issue_remaining[0]$_SDFFE_PP0P_/QN
                 to u_queue.pending_data[0][25]$_DFFE_PP_/D; 2 of 24697 endpoints miss, by 0.003959 ns in all

Setup at FF and hold at both corners passed, since the clocks do not enter
hold (worst hold +5.4 ps at FF, as in F15). The whole grouping is
``runs/timing_classes_T1.txt``, and F18's is ``runs/timing_classes_F18.txt``,
both written by ``make timing-classes``. ``scripts/timing_classes.py``
puts each endpoint into the class of its worst path, from sign-off's
endpoint slacks, and takes apart each class's worst path with the router's
timer on sign-off's parasitics. Specification section 16.2 gives the table
of classes. Only the planner to queue class fails, at 2 of its 121
endpoints (WNS -3.2 ps, TNS -4.0 ps). The next are the planner's own paths
(+2.9 ps), the ``map_`` port (+19.0 ps), the clock gates' enables
(+19.1 ps), the ``src_`` port (+20.4 ps), the ``dst_`` port (+24.0 ps)
and the page-end loop (+28.1 ps). The issue's estimate was about -3 ps.

The failing path is logic depth. From the issue counter it runs through
the issue decision and then a ripple of nine full adders (FAx1) into the
queue's write data, 25 cells with 703 ps of cell delay, 5 ps of wire and
25 um between its ends::

     2  1.3  26.0  59.4  331.3 ^ u_planner.issue_remaining[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     5  3.5  42.6  39.1  370.4 ^ u_planner._06868_/Y (AND3x1_ASAP7_75t_SL)
    ...
     1  0.6  52.2  30.4  597.7 ^ u_planner._09604_/CON (FAx1_ASAP7_75t_L)
    ...                                                   (eight more FAx1 stages)
     1  0.7  40.5  28.9  857.5 v u_planner._09658_/CON (FAx1_ASAP7_75t_L)
    ...
     1  0.6  13.4  26.1 1039.3 v u_queue._4987_/Y (AO21x1_ASAP7_75t_L)
                           1039.4   data arrival time

2 First layout of the grade (runs R12 and F17)
==============================================

The grade's level (``make LEVEL=1200mhz``, commit 99ae89f) patches its own
copy with release 1.4's three patches, synthesizes it at 0.833 ns and lays
it out with release 1.4's stages. Synthesis estimated the clock met with
4 ps to spare (41,405 cells against release 1.4's 41,152). Its first
floorplan sized the core from the grade's netlist and came out one outline
step wider (250.56 um); the level now takes release 1.4's core
(``flow/grade_1200mhz_outline.tcl``), and R12 was laid out with it. The
flow ended at +34.6 ps of setup at SS and +8.1 ps of hold at FF.

Sign-off run F17 (``signoff run signoff/gcr_packer_1200mhz.toml`` on R12,
20 min 46 s) passed 30 checks, slack among them, and failed only on
``rebuilt``, since the grade's views were not yet committed, and on
``record``, since ``runs/signoff.csv`` had no row for the level::

    PASS  slack        36 of 36 items passed, 220 s
    PASS  frozen       4 of 4 items passed, 249 s
    figures: ... cell_area_um2=7847.2 ... power_mw=216.38 period_ns=0.833 setup_slack_ns=0.050153 hold_slack_ns=0.003609 ...

Synthesis at the grade's period closed the failing class at its cause. The
worst planner to queue path now has 16 cells of 626 ps, the adder ripple
having become one full adder behind OR trees, and reads +52.2 ps. The
functional SDC's scan budget was corrected to 416.5 ps (half of 833 ps
without integer division) before F17's timing step, which read it so.

Hold at FF was +3.6 ps, at the ``src_`` input registers
(``u_aligner.input_data[496]``), where the flow read 8.2 ps. Flat timing
of a block inside a chip top has read hold 4 to 6 ps worse than the block
alone, and release 1.4 left +5.4 ps, so the margin was raised.

3 Hold margin and the release layout (runs R13 and F18)
=======================================================

Layout R13 pads hold to 10 ps in the routing and ECO stages, where release
1.4 and R12 padded to 8 ps; the tree stage and the input ports' delay cells
keep their margins. The flow read +34.9 ps of setup at SS and +10.1 ps of
hold at FF, with 1,342 hold buffers. R12's database was not kept, so its
count is not known.

Sign-off run F18, ``signoff run signoff/gcr_packer_1200mhz.toml --record``
on R13 with the grade's views committed (19 min 15 s), ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 197 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7860.9 ... power_mw=216.4 period_ns=0.833 setup_slack_ns=0.043222 hold_slack_ns=0.006522 ...
    SIGNOFF PASS gcr_packer_1200mhz: 31 passed; not applicable: antenna, levels, record

Hold at FF rose to +6.5 ps (``len_`` inputs) and +7.2 ps at the ``src_``
inputs, which paid 10 ps of setup for it: the ``src_`` class became the
block's worst at +43.2 ps, a path of two cells from ``src_tkeep[1]``
through its delay cell. The own checks (``make LEVEL=1200mhz checks`` with
F18's parasitics) passed, after ``check-timing-model`` was given the
grade's functional SDC; its first run timed the block at 0.937 ns against
models at 0.833 ns and failed with 41 faults of 104 and 208 ps, the
difference of the periods. The grade's views passed the comparison with
release 1.4's (``make check-grade-views``).

The following table gives setup at SS by class in the three runs, from
sign-off's endpoint slacks (``make timing-classes``). F17's was read from
its folder before F18 replaced it.

==========================  ============  ============  ============
Class                       T1 (R11)      F17 (R12)     F18 (R13)
==========================  ============  ============  ============
planner to queue            -3.2 ps       +52.2 ps      +51.7 ps
planner to planner          +2.9 ps       +61.6 ps      +60.8 ps
``map_`` port               +19.0 ps      +51.6 ps      +51.2 ps
clock gate enables          +19.1 ps      +50.2 ps      +53.7 ps
``src_`` port               +20.4 ps      +53.8 ps      +43.2 ps
``dst_`` port               +24.0 ps      +59.6 ps      +57.1 ps
running offset              +28.1 ps      +50.2 ps      +49.8 ps
reset                       +54.7 ps      +94.1 ps      +92.1 ps
AXI4-Lite and clk/reg_clk   +89.6 ps      +71.4 ps      +92.4 ps
rotate and merge            +99.5 ps      +97.2 ps      +97.3 ps
``len_`` port               +107.0 ps     +89.7 ps      +87.5 ps
macro reads and writes      +115.9 ps     +182.2 ps     +181.3 ps
hold at FF, worst           +5.4 ps       +3.6 ps       +6.5 ps
==========================  ============  ============  ============

The next table compares release 1.4 at 1.067 GHz (layout R11, sign-off
F15) with the grade (layout R13, sign-off F18). Power is sign-off's at the
typical corner, split by ``scripts/power_groups.py`` at each grade's clock.
Macro power and macro timing rest on the typical-only views and are
estimates.

=====================================  ==================  ==================
Figure                                 Release 1.4         Release 1.5
=====================================  ==================  ==================
core clock                             1.067 GHz           1.2 GHz
workload power (mW)                    192.47              216.40
macros, assumed by the limits (mW)     106.00              119.25
macro views (mW)                       51.03               57.38
clock network (mW)                     4.97                5.78
registers (mW)                         16.44               18.41
hold cells (mW)                        0.44                0.51
other logic (mW)                       10.73               12.20
leakage (mW)                           2.87                2.87
cell area (um2)                        7,821.3             7,860.9
setup slack at SS (ps)                 +100.8              +43.2
hold slack at FF / SS (ps)             +5.4 / +18.7        +6.5 / +23.1
skew over every sink, SS / FF (ps)     66.4 / 50.1         70.3 / 43.8
macro lead at SS (ps)                  38.0 to 53.6        38.5 to 55.2
macro lead at FF (ps)                  19.4 to 39.6        25.3 to 35.9
port registers from the mean (ps)      12.8                16.9
hold cells, with port delay cells      1,156 + 496         1,342 + 570
scan chains                            16 of 719 to 720    16 of 719 to 720
SLVT share                             4.14%               3.53%
static drop, worse rail                1.48%               1.67%
placed instances                       56,611              57,060
layout stages, GDS included            2 min 22 s          2 min 33 s
sign-off run                           18 min 47 s         19 min 15 s
=====================================  ==================  ==================

Every power group but the macros' assumed figure grew by about the ratio of
the clocks (1.125). The clock network grew a little more, with 55 more
tree buffers, and the other logic with the larger netlist.

4 What was not done or not checked
==================================

- No RTL patch was needed, so none was written. The mutants ran on the
  grade's copy of release 1.4's RTL (30 of 30, and 19 of 20 control
  mutants, the survivor being release 1.4's, at the open row's wrap
  condition).
- The reviewer's proposal to aim the ports' delay cells at 16 ps (design
  review, H6) was not tried, because R13 already reads +6.5 ps.
- The router's timer reads some classes' worst paths differently from
  sign-off (the reset class's by 34 ps, through the outputs' reference
  pins). The class tables give sign-off's slacks alone, and the levels,
  delays and distances are the router's.
- Flat timing of the grade inside a chip top was not run.
