.. ----------------------------------------------------------------------------
.. guarded_clear.rst: releases 1.7.1 and 1.8.1 and the timed scan enable (runs)
.. ----------------------------------------------------------------------------

===================================================
Releases 1.7.1 and 1.8.1: the guarded clear (runs)
===================================================

Releases 1.7.1 and 1.8.1 add the guard of the LAST_ERROR clear
(specification, section 20) in metal alone to release 1.7's routed
database (layout E7, level ``clear_guard``) and to release 1.8's (layout
W2, level ``wide_guard``), and every release's shift mode now times
``scan_en``. Every layout run used the router with four threads. The
machine had been replaced before this work, so every level was first
rebuilt from the committed files: the final DEFs of releases 1.0 to 1.8
came out byte for byte as in release run F27 (463f606e..., eb4a7d9d...,
1803a768..., 04073291..., 56acea46..., e2f14735..., f7c4ea27...,
82d33b23...), and again after the SDC comments changed.

1 Testbench before the mend (run B5)
====================================

The registers run of the locked bench, with release 1.7's tests, passes
on release 1.7's RTL and fails on the mended RTL with 13 errors, all clears
that now stay blocked because no read of LAST_ERROR came between the
errored update and the clear::

    BENCH FAIL cycle 1980: clear with no errored update near it: LAST_ERROR read 1 reg_clk
      edges after the clear reads 80001001 (... valid 1), expected 00001001 (... valid 0)

A helper who did not read the RTL then gave the bench and the model the
new rule (``eco/clear_guard.patch``): the bench records the edge of every
LAST_ERROR read and of every counted errored update, the clear cases read
LAST_ERROR after the error where they mean the clear to act, and the
registers run adds thirteen directed cases, among them the issue's example
(update in slot 400 counted at E after a read at E - 8). With the new
bench, the unmended RTL fails the registers run with 39 errors and the
mended RTL passes all twelve runs::

    BENCH FAIL cycle 21608: errored update counted at E, read at E-8: LAST_ERROR read at E+2
      (write at E) reads 00002190 (slot 400 crc 0 length 1 parity 0 valid 0), expected 80002190

Six broken copies of the bench and model each failed on the mended RTL. One
change survived (``>=`` to ``>`` in the history lookup that gives a run's
starting flag), since no run has a read and an update at one edge before
its planned events. Two cases the rule leaves open are not tested: a read
whose response a register reset drops, and a read taken during a core
reset.

2 New layout of release 1.8 with the guard (run W4)
===================================================

A first trial laid release 1.8 out anew with the patch (``make
LEVEL=wide_sram`` with the patch added to its list). The flow's final
report gave setup +121.6 ps at SS and hold +10.1 ps at FF, but the clock
tree came out with 86.7 ps of skew over every sink at SS, against the own
limit of 80 ps and release 1.8's 62.4 ps::

    clock    corner     sinks  min (ps)  max (ps)      skew      mean
    clk      ss         11279     195.2     281.9      86.7     250.2

The trial was dropped for a metal-only change on release 1.8's own
layout, which keeps its tree. The rebuild of release 1.8 that followed
still held the patch, because the patched copy followed only the patch
files' dates; ``scripts/eco_source.mk`` now keeps the list in a file, and
release 1.8 then rebuilt byte for byte.

3 Taps and spares (runs G1 to G4)
=================================

``scripts/match_nets.py`` compared net functions of each routed netlist
with the patched synthesis under 1,024 random patterns, with the read
address and ``axil_arvalid`` leaning to the read of word 0x00E. Release
1.7's netlist has the AR handshake and the word's decode (inverted), and
release 1.8's has neither, so release 1.8.1 decodes the address bits in
ten spare gates.

G1 mapped 16 gates onto release 1.7's free spares and routed the 43
touched nets on M2 to M6 among held wiring in 4 s with no violation. Its
timing run (T4, ``--only timing``) passed, but with +75.5 ps of setup at
SS against release 1.7's +129.1 ps: ``error_delayed`` had joined the chain
after ``u_aligner.fill_buffer``, whose QN also starts the worst functional
paths, and the mux input and wire on that net slowed them::

    0.0755 Startpoint: u_aligner.fill_buffer$_DFF_P_ Endpoint: u_assembler.gen_row_zero[0].u_gate.u_gate

G3 mapped 27 gates onto release 1.8's spares and routed clean, but the
chain links that the map could take lay up to 90 um from the flops, and
four pins broke the 320 ps slew limit (405.3 ps at the scan mux of
``read_armed``). The map had taken only links whose chain file names equal
the DEF's, which leaves out every bus bit (the DEF escapes the brackets),
and only direct QN to SI links. With ``--all-links`` (bus bits and links
through hold buffers) and the flops and their muxes held to clusters
beside the register unit (``at=``), G4 found links within a few um, and no
new pin passes 190 ps of slew. G2 is release 1.7.1's map with
``--all-links``; its timing run (T5) gave +128.4 ps of setup at SS, release
1.7's figure less 0.7 ps, and +9.0 ps of hold at FF. G3's slew of 405.3 ps
lay on release 1.8's chain link net that the far mux had joined.

The following table gives the four maps and the two that followed the
tap change of section 4 (G5 and G6, the released layouts).

=============================  =========  =========  =========  =========  =========  =========
Figure                         G1         G2         G3         G4         G5         G6
=============================  =========  =========  =========  =========  =========  =========
Release                        1.7.1      1.7.1      1.8.1      1.8.1      1.7.1      1.8.1
Spare gates                    16         16         27         27         16         27
Nets rerouted                  43         43         69         69         43         69
Router violations              0          0          0          0          0          0
Worst slew on a new net (ps)   283.0      165.6      357.0      185.2      148.3      186.6
Sign-off setup at SS (ps)      +75.5 T4   +128.4 T5  n/a        n/a        section 6  section 6
=============================  =========  =========  =========  =========  =========  =========

4 Equivalence, crossings and frozen layers (runs F28 and F29)
=============================================================

The first whole sign-off run of release 1.7.1 (F28, on G2) failed two
checks and was stopped. Equivalence found ``u_registers.error_unread``'s next state
different from the synthesis: the tap for NOT ``control_reset``,
``u_registers._0770_``, is the inverse of an AO21 that also carries a
rarely true term, which 1,024 patterns had not met. Both tables now take a
net that only inverters and buffers lead to from ``control_reset``, and
both ECOs were run again. The next run (F29), on release 1.7.1's layout
with net26, failed the frozen layers and was stopped::

    fail layer/V6: 1 changes: net26 (VIA67 gone from 179.216 172.304)
    fail layer/M7: 1 changes: net26 (VIA67 gone from 179.216 172.304)

net26 had wiring up to M7 in release 1.7, and a touched net is routed again
on M2 to M6 alone. Its buffered copy net27, wired on M1 to M4, took its
place (G5), and no other touched net of either release has wiring above M6.
Release 1.8.1 takes net16 (G6).

Crossings failed in the shift mode::

    fail unlisted/shift: 224 crossings with no [[crossing]] entry: reg_rst_n (asynchronous)
      to u_registers.wready_q (clk), rst_n (asynchronous) to u_planner.u_load_tail_gate...

With ``scan_en`` timed, the search reaches the flops' data inputs, where
``scan_mode`` lets the reset pins past their synchronizers. The common
configuration now lists the reset pins for the shift mode as scheme
``other``, with the interface's rule that the tester holds both pins high
in shift and capture.

5 Scan enable in the shift mode
===============================

``flow/scan_enable_slack.tcl`` read T4's database and parasitics with the
shift SDC. The paths from ``scan_en`` reach 11,567 endpoints (every SE pin,
the clock gates' test enables and the spare flops' scan muxes)::

    SS     setup      1872.5    11567  u_assembler.gen_lane[3].u_buffer_b.u_clock_gate.u_gate/SE
    SS     hold        113.1    11567  u_aligner.rotate_slot[36]$_DFF_P_/SE
    FF     setup      2153.8    11567  u_assembler.gen_lane[3].u_buffer_b.u_clock_gate.u_gate/SE
    FF     hold         54.1    11567  u_aligner.rotate_slot[36]$_DFF_P_/SE

The flow SDC had always left ``scan_en`` free with no outside delay and one
``clk`` period, so no layout needed a change. The following table gives the
same report on every release's database and parasitics (T6 to T13 for
releases 1.0 to 1.8, F32 and F31 for releases 1.7.1 and 1.8.1), in ps.

=======  =========  ==========  ==========  ==========  ==========
Release  Endpoints  Setup, SS   Hold, SS    Setup, FF   Hold, FF
=======  =========  ==========  ==========  ==========  ==========
1.0      11,508     +1,810.2    +202.3      +2,135.6    +103.3
1.1      11,537     +1,807.3    +199.4      +2,135.1    +102.9
1.2      11,538     +1,808.2    +200.5      +2,135.1    +102.9
1.4      11,561     +1,875.3    +72.2       +2,148.8    +48.5
1.5      11,561     +1,935.5    +99.3       +2,167.6    +59.8
1.6      11,561     +1,872.4    +112.9      +2,154.2    +54.6
1.7      11,563     +1,872.5    +113.1      +2,153.8    +54.2
1.7.1    11,567     +1,872.0    +112.6      +2,153.8    +54.2
1.8      11,432     +1,850.7    +162.7      +2,127.0    +96.3
1.8.1    11,436     +1,850.8    +162.7      +2,126.2    +95.5
=======  =========  ==========  ==========  ==========  ==========

T6 to T13 (``--only timing,crossings,rebuilt --record``) passed every item
on each release, with the setup and hold slacks of its earlier sign-off,
and the record took about 11,500 more timed endpoints and one exception
fewer (the case analysis on ``scan_en``) for each.

6 Sign-off of releases 1.7.1 and 1.8.1 (runs F30 to F32)
========================================================

F30, the first whole run of release 1.8.1, was killed by the machine's
memory limit at 215 s beside three other runs, and F31 ran it again alone
beside two timing runs. Both releases then ended SIGNOFF PASS with 31
passed (antenna, levels and record not applicable, since the kit has no
antenna rules, a block has no levels and ``--record`` wrote the figures).

=============================  ====================  ====================
Figure                         F32 (1.7.1, G5)       F31 (1.8.1, G6)
=============================  ====================  ====================
Setup at SS, func              +128.6 ps             +88.8 ps
Hold at FF, at SS              +9.0 ps, +26.5 ps     +9.0 ps, +23.1 ps
Workload power                 192.67 mW             169.10 mW
Cell area                      7,882.2 um2           7,883.0 um2
Routed signal wire             524,022 um            540,050 um
Static IR drop                 1.52%                 1.48%
Nets rerouted, cells renamed   43, 4                 69, 4
Coverage, lines and branches   99.47%, 98.06%        99.47%, 98.05%
Mutants, data and control      100%, 95%             100%, 95%
Run time                       18 min 54 s           19 min 31 s
=============================  ====================  ====================

The mutant that survives is release 1.0's mutant 108 (numbered 109 in these
two configurations' draws), ``gcr_page_assembler.sv:175``. The own checks
on both layouts passed but release 1.7.1's timing-model check, which finds
the shift model's ``scan_en`` arcs 2.3 to 2.7 ps from the block against
its 2 ps, as it does on releases 1.0 to 1.2, 1.4, 1.6 and 1.7
(``signoff/pending``)::

    check_timing_model: shift FF scan_en hold: model slack 69.1 ps, block 66.5 ps counted
      from the mean arrival, +2.6 ps apart
    check_timing_model: FAIL: 6 faults (tolerance 2 ps)

Release 1.7.1's chains hold 719 to 722 flops (six spare flops behind scan
muxes), and release 1.8.1's 712 to 714 (four). The clock skew over every
sink is 69.5 and 48.2 ps, and 63.8 and 37.2 ps, at SS and FF. The free
spares lie within 58.5 um (mux) and 50.0 um (nor) of every point of the
core.

The bench's clear cases were not rerun on the gate-level netlists beyond
sign-off's gatesim check, and no flat timing with a chip top was run.

7 Whole sign-off of the older releases (runs F33 to F41)
========================================================

With the record of T6 to T13, whole sign-off runs on the files of commit
``cb783ad`` judged every older release again. F38, release 1.2's first,
was killed by the memory limit beside the landing checks, and F39 ran it
again alone. The own checks ran on each run's parasitics.

=======  =====  ==================  ==========  ===========  ==============================
Release  Run    Verdict             Setup, SS   Hold, FF     Own checks
=======  =====  ==================  ==========  ===========  ==============================
1.0      F41    SIGNOFF PASS, 30    +94.7 ps    +5.8 ps      all but the timing model
1.1      F40    SIGNOFF PASS, 31    +55.6 ps    +5.4 ps      all but the timing model
1.2      F39    SIGNOFF PASS, 32    +90.5 ps    +5.4 ps      all but the timing model
1.4      F36    SIGNOFF PASS, 32    +100.8 ps   +5.4 ps      all but the timing model
1.5      F37    SIGNOFF PASS, 32    +43.2 ps    +6.5 ps      all
1.6      F35    SIGNOFF PASS, 32    +128.9 ps   +9.0 ps      all but the timing model
1.7      F33    SIGNOFF PASS, 32    +129.1 ps   +9.0 ps      all but the timing model
1.8      F34    SIGNOFF PASS, 32    +88.8 ps    +9.0 ps      all
=======  =====  ==================  ==========  ===========  ==============================

Each run's record check compared its figures with the file within 2% and
passed. No release run (``make signoff SIGNOFF_ARGS=--release``) rebuilt
the levels from a clean clone on this commit.

