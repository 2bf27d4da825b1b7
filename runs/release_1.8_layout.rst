.. ----------------------------------------------------------------------------
.. release_1.8_layout.rst: the 256x128 macro derivative (runs)
.. ----------------------------------------------------------------------------

================================================
Release 1.8: the 256x128 macro derivative (runs)
================================================

Release 1.8 is release 1.7's function with the length table and the packing
buffer in 2 and 8 ``fakeram_256x128`` macros, laid out anew in release
1.4's slot on the level ``make LEVEL=wide_sram``. The plan is section 19 of
the specification and its review section 8 of the design review. Every
layout ran with four threads.

1 Synthesis and floorplan
=========================

The level's synthesis of the patched copy gave 40,675 cells with 11,394
registers, against release 1.7's 41,134 and 11,515: the pair logic has four
write words, enables and addresses where the lane logic had eight. The
floorplan stage read 7,178.4 um2 of cells at scan area and 14,767.1 um2 of
macros, so release 1.4's core of 248.40 x 192.24 um starts at 45.96%
(release 1.4 46.11%). The macros stand as section 19.5 plans, and the pin
stage placed every pin exactly as in release 1.4's final DEF (the PINS
sections are equal byte for byte). The floorplan check passed on the placed
design (47.30% placed, target 46 +- 2) and the stitched netlist was proved
equal to the patched RTL.

2 First layout and its timing (runs W1 and T2)
==============================================

W1 took release 1.4's repair settings and release 1.6's port hold aim of
16 ps. It closed in the flow with +78.2 ps of setup at SS and +10.1 ps of
hold at FF, and routed with no violation. Run T2 (``signoff run
signoff/gcr_packer_wide_sram.toml --only timing``, 20 min 23 s) read setup
+76.5 ps at SS, under the 85 ps goal, at two endpoints, and failed the clock
slew limit at TT on 13 pins::

    0.0765 src_tlast u_aligner.ready_q$_SDFF_PP0_
    0.0832 src_tlast u_aligner.internal_go$_SDFF_PP0_
    FAIL  clocks       14 of 16 items passed, 1220 s
        fail slew/func/TT: 60.781 ps (at most 60), u_assembler.enable_a[0]$_SDFF_PP0_/CLK; 13 of 11468 pins over

The worst path ran from ``src_tlast`` through the port's buffer, which the
hold stage had sized as an HB1 delay cell for the 16 ps aim (77 ps of the
path), and ended on a register clocked 50 ps before the port budget's
reference. Sign-off read 1.7 ps under the flow, where release 1.2 had read
7.7 ps over it, so release 1.4's repair aim of 78 ps left nothing.

3 Second layout (runs W2 and T3)
================================

W2 changed two settings (``flow/wide_sram_settings.tcl``): repair aims at
92 ps, the 85 ps goal with the 1.7 ps and some room, and the input ports'
delay cells aim at release 1.4's 12 ps, the slot's own figure. The routing
and ECO stages keep release 1.6's 10 ps. W2 read +93.2 ps of setup and
+10.0 ps of hold in the flow, and run T3 read +88.8 ps and +9.0 ps at
sign-off, with every timing check passing and the worst clock slew at TT at
56.2 ps. The worst setup paths now start at ``dst_tready`` (the drain's
read decision), and ``src_tlast`` reads +93.6 ps.

4 Wire and congestion
=====================

The plan expected the wider macros to take wire and congestion out of the
array, because the 512-bit rotate and merge reaches 4 macros a page in place
of 8. The runs do not show that gain. W2's first global route left 10,936
gcell edges short of tracks where release 1.4's layout R11 left 3,959, the
first pass of detailed routing found 8,408 violations against 4,197, and the
routing stage took 192 s against 55 s. Both ended with no overflow and no
violation, with 4.2% of the die over 100% of what detailed routing can fill
against 2.3%. The routed signal wire grew by 8.8%.

The following table splits the routed wire of R11 and W2 by net group, as
``scripts/wire_by_group.py`` reads it from the final DEFs.

==================  ===========  ===========  ===========  ===========
Group               R11 nets     R11 (um)     W2 nets      W2 (um)
==================  ===========  ===========  ===========  ===========
clock               738          22,498       725          20,777
macro write data    841          13,142       786          14,324
macro read data     1,408        18,599       1,408        28,384
macro address       188          798          113          685
aligner             10,959       139,398      11,102       141,324
assembler           16,492       155,902      16,692       185,776
planner             6,734        39,052       6,710        36,909
other units         11,183       53,851       11,146       53,548
other nets          3,363        51,919       3,702        57,226
total               51,906       495,160      52,384       538,954
==================  ===========  ===========  ===========  ===========

The read data (+9,785 um) and the assembler's own nets (+29,874 um) take
almost all of the growth, while the write data grew by 1,182 um. A
256x128 puts its 128 read pins on the lower 37 um of its 84 um pin edge and
its 128 write pins on the upper 37 um, and a row of the array now holds two
pairs, whose bytes reach the destination pins over 96 um of the east edge.
Pairs 1 and 3 therefore read out below their bytes' pins, where a 256x64 row
of two lanes lay within its bytes' 48 um. That is the likely cause, and run
W3 below was its only test. By
``scripts/route_regions.py``, the wire over the array's macros rose from
59,063 um (10.2% of the tracks) to 88,109 um (15.5%), and each of the four
pair channels carries 21% to 26% of its tracks, where release 1.4's eight
carried 13% to 32%.

W3 turned the array's east column north to south (R180 and MX), so that
pairs 1 and 3 read out in the upper half of their macros. The router
stopped with DRT-0073: a turned 256x128 puts 1,068 of its M4 pins off the
M4 tracks, since its pins sit on the track grid only from its south edge.
The idea would need the macros moved off the 2.16 um step by the pins'
offset, and was dropped.

5 Sign-off (run F26)
====================

F26 (``signoff run signoff/gcr_packer_wide_sram.toml --record``, 27 min
16 s) ended SIGNOFF PASS with 31 passed, the record not compared since it
wrote the level's 15 figures into ``runs/signoff.csv``. The frozen
comparison held release 1.4's ports, pin shapes, pin order and outline, the
eight rebuilt views matched ``views/wide_sram/``, and each of the three
planted pair faults failed the testbench::

    PASS  frozen       4 of 4 items passed, 303 s
    PASS  faults       3 of 3 items passed, 304 s
    figures: ... cell_area_um2=7883 wire_length_um=5.3895e+05 power_mw=169.09 period_ns=0.937 setup_slack_ns=0.088765 hold_slack_ns=0.009016 ...
    SIGNOFF PASS gcr_packer_wide_sram: 31 passed; not applicable: antenna, levels, record

Every own check passed on W2 (``make LEVEL=wide_sram checks`` with T3's
parasitics): rules, skew, SLVT, the 16 chains of 712 or 713 flops with
their shift simulation, the four-state reset check (14 of 14), the
floorplan, LEF, pin order, timing model, hold buffers and spare cells (648
in 72 clusters, 1.32% of the cells, each kind within 23.9 um).
``make check-wide-views`` held the views to release 1.4's: LEF pins and pin
order equal, and each SDC equal but the insertion delays, the source and
title and the two macro derates.

The following table compares release 1.4 (layout R11, sign-off F15),
release 1.7 (layout E7, sign-off F24) and release 1.8 (layout W2, sign-off
F26). Power is sign-off's at the typical corner, split by
``scripts/power_groups.py``. The macros' power and every macro path rest on
typical-only views and are estimates, and the kit's 256x128 view gives the
256x64's energy per access (specification, section 19.7).

=====================================  ==================  ==================  ==================
Figure                                 Release 1.4         Release 1.7         Release 1.8
=====================================  ==================  ==================  ==================
macros                                 22                  22                  12
macro signal pins                      3,056               3,056               2,946
macro halo area (um2)                  2,356               2,356               2,152
die area (um2)                         49,674.6            41,435.2            49,674.6
first global route, short edges        3,959               5,288 (C6)          10,936
global route overflow at the end       0                   0                   0
gcells over 100% of detailed routing   2.3% of the die     3.5% (C6)           4.2% of the die
routed signal wire (um)                495,160             523,314             538,954
setup at SS (ps)                       +100.8              +129.1              +88.8
  rotate and merge                     +203.5              +204.5              +187.7
  aligner to assembler                 +228.5              +191.5              +192.9
  macro reads and writes               +219.9              +200.4              +178.8
  port ``dst_``                        +128.0              +129.1              +88.8
  port ``src_``                        +124.4              +138.7              +93.6
hold at FF / SS (ps)                   +5.4 / +18.7        +9.0 / +27.0        +9.0 / +23.1
skew over every sink, SS / FF (ps)     66.4 / 50.1         69.5 / 48.3         63.8 / 37.2
macro lead at SS (ps)                  38.0 to 53.6        36.9 to 55.5        43.4 to 54.0
macro lead at FF (ps)                  19.4 to 39.6        20.0 to 40.1        21.6 to 31.6
workload power (mW)                    192.47              192.67              169.09
macro views (mW)                       51.03               n/a                 28.14
cells, clock, registers, hold, logic   32.58               n/a                 33.37
leakage (mW)                           2.87                n/a                 1.58
static drop, worse rail                1.48%               1.52%               1.48%
cell area (um2)                        7,821.3             7,882.2             7,883.0
hold cells, with port delay cells      1,156 + 496         886 + 584           1,339 + 587
SLVT share                             4.14%               2.83%               4.26%
placed instances                       56,611              56,188              57,547
layout stages, GDS included            2 min 22 s          about 40 s (ECO)    5 min 30 s
sign-off run                           18 min 47 s         n/a                 27 min 16 s
=====================================  ==================  ==================  ==================

Release 1.7's setup classes come from ``runs/timing_classes_F24.txt``, and
release 1.4's from ``make LEVEL=recovery timing-classes`` on the project's
sign-off folder of layout R11, which F15 and F23 judged. Release 1.7's power
was not split by group, and its first global route is release 1.6's layout
C6, which the metal-only change did not route again. The setup classes that
touch the buffer lost 16 to 41 ps against release 1.4. The cells without
the macros draw 0.79 mW more than release 1.4's (the hold cells 0.23 mW of
it), and the 23.4 mW that the workload power fell comes from the macros'
views and their leakage.

6 Function
==========

The locked testbench's twelve runs pass on the patched copy in the
simulator and in sign-off (F26 bench, gatesim on the synthesized and final
netlists), with 64.0 bytes a cycle and the longest drain wait at 8 cycles.
Coverage reads 99.47% of lines and 98.01% of branches, one branch point
fewer than release 1.7 (the in-reset arm of the LENGTH_ERRORS read, which
no run of this copy reached). Mutants read 100% and 95%, and the survivor is release 1.0's mutant 108,
now in the copy's line 178. It freezes ``open_row`` byte 47, the last byte
of pair 2. ``make LEVEL=wide_sram lockstep-mutant`` runs the mutant
(``tests/wide_sram/mutant_108.patch``) in lock step with the patched RTL
over the twenty runs of both benches and compares every output at every
``clk`` edge (``scripts/lockstep.py``). Nine cycles differ, four in the
locked bench's runs (random_4k, random_16k, backpressure, registers) and
five in the pairs bench's (page_end_rows, page_split_pairs), and in each
only byte 47 of ``dst_tdata`` differs while ``dst_tvalid`` is low::

    lockstep: gcr_packer_tb_test_random_4k_seed_1: 1 cycles differ
      LOCKSTEP 3820000 dst_tdata 5193...b290b72fad... against 5193...b290b7xxad..., dst_tvalid 0
    lockstep: 9 cycles differ in all

A byte from the open row lies before the beat's first column in its word,
so the last byte of a word never carries payload from the open row, and no
valid beat differs. The stale byte still reaches the macro in the word's
garbage bytes, and a later write of the same word reads the old word out on
``rd_out`` (the model reads on every access), which the empty output queue
loads in a cycle without a beat. Release 1.0's lock-step runs found no
difference, and why the derivative's runs do was not taken further. The
interface, as AXI4-Stream, gives ``dst_tdata`` no meaning while
``dst_tvalid`` is low, so no test of the interface can judge those bytes,
and the mutant stays a survivor. The equivalence checker, which compares
the macros at their pins, also found the mutant different at pair 2's
write word (``wd_in[127]`` of page A).

``make LEVEL=wide_sram reach-probe`` counts the review cases that each
bench run reaches. The locked bench reaches all but one: a core reset while
a boundary pair's deferred word is pending. The pairs bench's
``core_reset`` run reaches it ten times.

=======================================  ===========  ===========
Case (count over the runs)               Locked       Pairs
=======================================  ===========  ===========
beats start at each of the 64 columns    64           64
boundary at column 8, 24, 40 or 56,      12,279       16,164
next beat at the next edge
the same, deferred word written alone    215          421
page end beat into row 1 ending inside   84           73
pair 0
page end while the other page drains     439          216
length load waits for a planner read     1,904        545
loads of window 511                      124          65
core reset in mid-page                   13           10
core reset with a deferred word pending  0            10
register reset alone                     66           3
=======================================  ===========  ===========

Each planted fault (``tests/faults/wide_sram_*.patch``) fails the locked
bench's page_splits and random_4k runs and the pairs bench's pair_boundary
run. The dropped half word and the stale half fail six of the pairs bench's
eight runs and pass full_rate and reg_reset, whose beats always cover the
half. The deferred word at the wrong row fails all eight.

7 Not done
==========

* The gain that the plan expected did not come (section 4). No layout that
  moves the read pins to their bytes was found in the time.
* Setup at SS is +88.8 ps, 3.8 ps over the goal, with the worst paths at
  ``dst_tready``. Release 1.4 had +100.8 ps.
* Hold at FF is +9.0 ps in the block alone. Flat timing in a chip top was
  not run.
* Macro figures rest on the typical-only views, and the 256x128's view gives
  the 256x64's timing and energy per access, so the 23.4 mW fall of the
  workload power is not a saving of the design.
* The pairs bench is not a sign-off bench of the configuration: it runs in
  CI and in ``make LEVEL=wide_sram pairs-bench``, and its runs count for no
  coverage or mutant figure.
