.. ----------------------------------------------------------------------------
.. release_1.6_layout.rst: the compact outline of release 1.4 (runs)
.. ----------------------------------------------------------------------------

==============================================
Release 1.6: the compact outline (runs)
==============================================

Release 1.4 (layout R11, sign-off F15) takes 49,674.6 um2 at 46% starting
utilization. These runs lay out the same function at 1.067 GHz in the chip
top's smaller slot of at most 42,500 um2, with spare cells for metal-only
changes, on the level ``make LEVEL=compact``. The plan is section 17 of the
specification, and its review section 6 of the design review. Every layout
ran with four threads, in 2 min 30 s to 2 min 50 s for all stages and the
GDS.

1 Outline and arrangement (runs C1 to C4)
=========================================

The level's synthesis at 0.937 ns gave release 1.4's netlist byte for
byte, so the cells cover 7,252 um2 at scan area and the macros 14,767 um2.
Release 1.4's macro arrangement was kept, found by the same queries, since
the array's four rows of 42 um macros (171.6 um) fit the shorter core and
every other group keeps its side of the data flow. The outline was judged
at each step by global route, the detailed route's violations and the
layout picture.

=====  ===================  ==========  =======  ===============================  ==========
Run    Die (um)             Area (um2)  Spares   Global route                     Violations
=====  ===================  ==========  =======  ===============================  ==========
C1     233.28 x 181.44      42,326.3    none     no overflow, 3.7% over 100%      5
C2     233.28 x 181.44      42,326.3    7 x 6    no overflow, 3.5% over 100%      5
C3     228.96 x 177.12      40,553.9    7 x 6    stopped at the grid stage        n/a
C4     231.12 x 179.28      41,435.2    7 x 6    no overflow, 3.5% over 100%      0
=====  ===================  ==========  =======  ===============================  ==========

C1, at 1.3 to 1 just under the slot, closed in the flow with +118.0 ps of
setup at SS and +8.1 ps of hold at FF, and its global route ended with no
overflow. Detailed routing left five spacing violations on M6, all at the
keep-out's south edge (y = 151.0 um), where the M5 straps end inside an M8
stripe and their via stacks' M6 pads stand beside the reserved tracks'
blockages::

    violation type: Metal Spacing
        srcs: net:VDD obstruction:
        bbox = (207.1570, 151.0080) - (207.2110, 151.0570) on Layer M6

C2 added the spare cells and read the same. C3 took the core down to
172.80 um, the least height that holds the array, and the grid stage
stopped on three M7 shapes of a shortened stack at the core's north edge
on a reserved track::

    shapes on reserved tracks:
      VSS wire on M7 at 190892 172845
    Error: tracks.tcl, 113 3 shapes lie on reserved tracks

C4, one outline step taller (core 226.80 x 174.96 um, die 231.12 x
179.28 um), places the keep-out's edge and the core's north edge between
stripes, and routed with no violation (+118.4 ps, +8.1 ps). It sets the
outline: the smallest on the outline step that holds the array with a clean
grid, at 55.5% starting utilization and 2.5% under the slot. The tightest
gcell moved from the array's row gap (C1) to the south pins under lane 0
(117%). ``scripts/density_bins.py`` on C4's placement gives the densest
flop-heavy 10 um bin with padding at 60.6% (release 1.4 60.2%), and
``scripts/route_regions.py`` the routed wire by region (specification,
section 17.3). On C6's placement the same script reads 60.8% for the
densest flop-heavy bin (mean 35.2%) and 63.0% for the densest bin of all,
at the input registers in the west strip.

2 Hold plan and the first sign-off (runs C5 and F20)
====================================================

C5 raised the input ports' hold aim to 16 ps and the routing and ECO hold
margin to 10 ps (specification, 17.4) and read +113.7 ps and +10.2 ps in the
flow. Sign-off run F20 (``signoff run signoff/gcr_packer_compact.toml``,
25 min 18 s) passed 31 checks, the spare cells among them in structure,
equiv, rtl, lvs, grid and constrained, and failed only on ``record``, since
``runs/signoff.csv`` had no row for the level::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gcr_packer_compact: run once with --record, and commit it
    figures: ... cell_area_um2=7896.9 ... power_mw=192.9 ... setup_slack_ns=0.013681 hold_slack_ns=0.00813 ...

Setup at SS was +13.7 ps, from ``scan_in[12]`` to the first flop of chain
12, ``u_registers.rdata_q[9]``, at the north edge. The scan pins stand at
the middle of the south edge, now under lane 0's macros, and the path
crossed the die through four cells of 350 ps. The flow SDC gives the scan
ports no outside delay, and only ``scan_out`` was given its functional
bound in repair, so the flow read this path with 468 ps to spare. The
check of the spares' reach (``check-spares``, then being written) found
points up to 31.9 um from a spare, over the array's middle and beside the
keep-out, where lattice points on macros had moved their clusters up to
18 um.

3 Release layout (runs C6 and F21)
==================================

C6 changes two things, each at its cause. Repair now times ``scan_in`` at
its functional bound of half a period (``scan_in_bound`` in the level's
settings, read by ``flow/repair_bounds.tcl``, which the earlier levels
leave unset). The spares are one cell of each kind per cluster on a 10 x 7
lattice, and the spare stage measures every point of the core outside the
keep-out against the nearest cell of each kind and adds a cluster at the
worst point while any lies beyond 25 um. C6 needed none, with its worst
point 24.7 um from a nand. The flow read +122.2 ps of setup at SS and
+10.1 ps of hold at FF, with 886 hold buffers and no routing violation.

Sign-off run F21, ``signoff run signoff/gcr_packer_compact.toml --record``
on C6 with its views committed (18 min 14 s), ended::

    PASS  slack        36 of 36 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=41435 ... cell_area_um2=7882.2 ... power_mw=192.66 ... setup_slack_ns=0.12895 hold_slack_ns=0.009014 ...
    SIGNOFF PASS gcr_packer_compact: 31 passed; not applicable: antenna, levels, record

Run F22 repeated F21 under the release bars with the one row of
``signoff/pending`` (the starting utilization against item 9 of the
requirements), ``signoff run signoff/gcr_packer_compact.toml --release``
(18 min 56 s), and ended ``SIGNOFF PASS gcr_packer_compact: 32 passed``,
its record check within 2% of F21's figures.

The worst ``scan_in`` path now has +223.9 ps. The own checks (``make
LEVEL=compact checks`` with F21's parasitics) all passed: spares, hold
buffers, skew, SLVT, rules, scan with its shift simulation, four-state
reset, floorplan, LEF, pin order and timing models. ``make LEVEL=compact
timing-classes`` on F21 gives ``runs/timing_classes_F21.txt``; release 1.4's
classes come from the same script on its last sign-off folder of R11 in the
work tree, whose figures equal F15's.

The following table gives setup at SS and hold at FF by class.

==========================  ============  ============  ============  ============
Class                       Setup, R11    Setup, C6     Hold, R11     Hold, C6
==========================  ============  ============  ============  ============
planner to queue            +100.8 ps     +130.1 ps     +17.5 ps      +16.0 ps
planner to planner          +106.9 ps     +140.7 ps     +8.1 ps       +9.9 ps
``map_`` port               +123.0 ps     +142.6 ps     +12.5 ps      +21.3 ps
clock gate enables          +123.1 ps     +144.8 ps     +82.0 ps      +86.0 ps
``src_`` port               +124.4 ps     +138.5 ps     +5.4 ps       +10.1 ps
``dst_`` port               +128.0 ps     +128.9 ps     +23.7 ps      +23.2 ps
running offset              +132.1 ps     +140.4 ps     +13.0 ps      +13.0 ps
reset                       +158.7 ps     +187.6 ps     +15.6 ps      +13.7 ps
scan ports                  +159.2 ps     +183.9 ps     +6.3 ps       +15.5 ps
``len_`` port               +211.0 ps     +192.4 ps     +7.4 ps       +11.4 ps
rotate and merge            +203.5 ps     +204.5 ps     +8.1 ps       +10.1 ps
macro reads and writes      +219.9 ps     +200.4 ps     +9.4 ps       +11.7 ps
AXI4-Lite and clk/reg_clk   +225.0 ps     +223.9 ps     +7.1 ps       +10.5 ps
==========================  ============  ============  ============  ============

Setup rose in most classes in the smaller core and fell in three (the
``len_`` port, the macro reads and writes, and AXI4-Lite), which were not
taken apart path by path. Hold at the ports rose with the 16 ps aim: the
``src_`` inputs read
+10.1 ps where release 1.4 read +5.4 ps, and the block's worst hold, +9.0 ps
at FF, is inside the planner.

The next table compares release 1.4 (layout R11, sign-off F15) with the
compact outline (layout C6, sign-off F21). Power is sign-off's at the
typical corner, split by ``scripts/power_groups.py``. Macro power and macro
timing rest on the typical-only views and are estimates.

=====================================  ==================  ==================
Figure                                 Release 1.4         Release 1.6
=====================================  ==================  ==================
die (um)                               252.72 x 196.56     231.12 x 179.28
die area (um2)                         49,674.6            41,435.2
core (um)                              248.40 x 192.24     226.80 x 174.96
starting utilization                   46.1%               55.5%
final utilization, cells and macros    47.8%               57.6%
global route overflow, every layer     0                   0
gcells over 100% of detailed routing   2.3% of the die     3.5% of the die
signal wire (um)                       495,109             522,388
setup slack at SS (ps)                 +100.8              +128.9
hold slack at FF / SS (ps)             +5.4 / +18.7        +9.0 / +26.8
workload power (mW)                    192.47              192.66
macros, assumed by the limits (mW)     106.00              106.00
macro views (mW)                       51.03               51.25
clock network (mW)                     4.97                5.10
registers (mW)                         16.44               16.51
hold cells (mW)                        0.44                0.22
other logic (mW)                       10.73               10.72
leakage (mW)                           2.87                2.86
cell area (um2)                        7,821.3             7,882.2
skew over every sink, SS / FF (ps)     66.4 / 50.1         69.5 / 48.3
macro lead at SS (ps)                  38.0 to 53.6        36.9 to 55.5
macro lead at FF (ps)                  19.4 to 39.6        20.0 to 40.1
hold cells, with port delay cells      1,156 + 496         886 + 584
spare cells, with tie cells            none                490 + 140
SLVT share                             4.14%               2.83%
static drop, worse rail                1.48%               1.52%
placed instances                       56,611              56,188
layout stages, GDS included            2 min 22 s          2 min 37 s
sign-off run                           18 min 47 s         18 min 14 s
=====================================  ==================  ==================

Final utilization is the flow's design area over the core. The spare flops
add 70 clock sinks, and the clock network grew by 0.13 mW. Hold cells fell
by 270 and the ports' delay cells rose by 88. The hold margin and the port
aim changed together, so their shares were not separated.

4 The next outline step (run C7)
================================

C7 tried the core of 172.80 um again (die 228.96 x 177.12 um, 40,553.9 um2,
56.7% starting utilization) on C6's flow, with a trial extension of the
grid stage that also drops stacks whose M7 shapes fall on reserved tracks.
The grid stage then passed, removing five shapes, and the flow read
+112.3 ps of setup at SS and +10.1 ps of hold at FF. Global routing ended
with no overflow, but its first routes were short on 8,694 gcell edges
against C6's 5,288, and 7.5% of the die stood over 100% of what detailed
routing can fill against 3.5%, with the tightest gcell in lane 5's pair
channel (115%). Detailed routing left seven spacing violations, all
between supply pads and the reserved tracks' blockages: six on M6 at the
keep-out's south edge (y = 146.9 um) and one on M7 at the core's north
edge::

    violation type: Metal Spacing
        srcs: net:VSS obstruction:
        bbox = (83.1680, 172.8450) - (83.1800, 172.9150) on Layer M7

The outline is limited there by the grid's stacks beside the reserved
tracks at two edges that this height brings onto the stacks, and by the
doubled share of congested gcells. Mending the grid would take a rule for
stacks within spacing of a reserved track, and the release keeps C6's
outline, the smallest that closed, 2.2% larger than C7's. The trial grid
stage was not kept, so C7 does not rebuild from the committed files.

5 What was not done or not checked
==================================

- The core of 172.80 um (runs C3 and C7) would save 881 um2 more. It was
  left with seven grid spacing violations and twice C6's congested area
  (section 4); C6's outline is the smallest that closed.
- The reviewer's proposal to move the clock, reset and scan pins off lane
  0's macros (design review, J2) was not tried. The measured routing and
  timing there pass.
- Three different arrangements were not needed: the first arrangement
  closed at 41,435 um2, under the slot.
- The starting utilization of 55.5% departs from the 46% of item 9 of the
  requirements, which the slot cannot hold; ``signoff/pending`` lists it.
- Flat timing of the block inside a chip top was not run. The ports keep
  +10.1 ps of hold at FF in the block alone.
- The macro figures rest on typical-only views, as in release 1.4.
- The specification's density figures are C4's; C6's are in section 1.
