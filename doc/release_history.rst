.. -----------------------------------------------------------------------------
.. release_history.rst: releases of gcr_packer and their sign-off
.. -----------------------------------------------------------------------------

============================
gcr_packer release history
============================

``gcr_packer`` is the garbage-collection relocation packer of a PCIe Gen5 SSD
controller, a hard block in ASAP7 with 22 SRAM macros that moves 64 bytes a
cycle. Release 1.0 is its first layout, and releases 1.1 and 1.2 are
functional ECOs on that layout. Releases 1.3 and 1.4 lay release 1.2's
function out anew behind the same pins and outline, release 1.4 with clock
gating. Release 1.5 is the 1.2 GHz grade of release 1.4, release 1.6 is
release 1.4 in a compact outline with spare cells, release 1.7 is a
metal-only change of release 1.6, and release 1.8 is release 1.7's function
with 256x128 macros in release 1.4's slot. Releases 1.7.1 and 1.8.1 guard
the LAST_ERROR clear in metal alone on releases 1.7 and 1.8. Each release is given here
with its commit, its sign-off runs, its targets and results and the items it
leaves open, newest first.

1 Releases 1.7.1 and 1.8.1, guarded clear
=========================================

Releases 1.7.1 and 1.8.1 keep a clear of VALID in LAST_ERROR from hiding an
errored update counted after software's last read of LAST_ERROR: a clear
acts only when no such update was counted from the edge at which that
read's AR was taken. Release 1.7's clear removed VALID over such an update,
so the second error was never readable with VALID 1. Both are made in metal
alone, release 1.7.1 with 16 spares on release 1.7's routed database
(``make LEVEL=clear_guard``, ``signoff/gcr_packer_clear_guard.toml``) and
release 1.8.1 with 27 spares on release 1.8's (``make LEVEL=wide_guard``,
``signoff/gcr_packer_wide_guard.toml``), from the patched copy with
``eco/clear_guard.patch`` after each release's patches. From the same
commit every release's shift mode times ``scan_en`` with the scan ports'
2.5 ns budget, and every hand-off shift SDC leaves it free. The design is
given in the gcr_packer specification, section 20, what the chip top takes
in the gcr_packer integration notes, section 13, and the runs in the run
record of the guarded clear.

.. image:: images/gcr_packer_clear_guard_layout.png
   :alt: Routed layout of release 1.7.1

The routed layout of release 1.7.1 (run G5, ``make LEVEL=clear_guard
picture``) is release 1.7's, with the spares in use of both changes in
cyan. Release 1.8.1's is ``doc/images/gcr_packer_wide_guard_layout.png``.

1.1 Targets and results
-----------------------

The following table gives the figures of sign-off runs F32 (release 1.7.1,
layout G5) and F31 (release 1.8.1, layout G6) beside those of the releases
that they mend (F24 and F26), with the own checks on each.

==============================  ====================  ====================  ====================  ====================
Figure                          Release 1.7 (F24)     Release 1.7.1 (F32)   Release 1.8 (F26)     Release 1.8.1 (F31)
==============================  ====================  ====================  ====================  ====================
Verdict                         SIGNOFF PASS, 31      SIGNOFF PASS, 31      SIGNOFF PASS, 31      SIGNOFF PASS, 31
Setup at SS                     +129.1 ps             +128.6 ps             +88.8 ps              +88.8 ps
Hold at FF, at SS               +9.0 ps, +27.0 ps     +9.0 ps, +26.5 ps     +9.0 ps, +23.1 ps     +9.0 ps, +23.1 ps
scan_en in shift, SS setup      not timed             +1,872.0 ps (1)       not timed             +1,850.8 ps (1)
Workload power                  192.67 mW             192.67 mW             169.09 mW             169.10 mW
Cell area                       7,882.2 um2           7,882.2 um2           7,883.0 um2           7,883.0 um2
Routed signal wire              523,314 um            524,022 um            538,954 um            540,050 um
Static IR drop                  1.52%                 1.52%                 1.48%                 1.48%
Nets rerouted, cells renamed    49, 2                 43, 4                 new layout            69, 4
Coverage, lines and branches    99.5%, 98.3%          99.5%, 98.1%          99.5%, 98.0%          99.5%, 98.0%
Mutants, data and control       100%, 95%             100%, 95%             100%, 95%             100%, 95%
Scan chains                     719 to 721 flops      719 to 722 flops      712 to 713 flops      712 to 714 flops
Clock skew, own check           69.5 ps, 48.3 ps      69.5 ps, 48.2 ps      63.8 ps, 37.2 ps      63.8 ps, 37.2 ps
Spares in use, free             18, 472               34, 456               none, 504             27, 477
==============================  ====================  ====================  ====================  ====================

(1) The worst setup slack at SS of the shift-mode paths from ``scan_en``,
whose hold at FF is +54.2 ps in release 1.7.1 and +95.5 ps in release 1.8.1
(``flow/scan_enable_slack.tcl`` on the runs' databases and parasitics).

The frozen comparison held each layout's base layers, ports, pin shapes,
pin order, outline and the layers V6 to M9 to the mended release's, and
equivalence and rtl proved the ECO netlists against the patched synthesis
and RTL. The registers run of the bench, with thirteen directed cases of
an errored update counted around the read and the clear, fails on release
1.7's RTL with 39 errors and passes on the mended one, and two planted
faults per level failed the bench.

Runs T6 to T13 judged releases 1.0 to 1.8 with the timed ``scan_en``
(``--only timing,crossings,rebuilt --record``): every item passed, with
each release's setup and hold unchanged, and the record took the new
endpoint counts. Whole sign-off runs of the older releases on the files
of commit ``cb783ad`` ended SIGNOFF PASS with 32 passed, each record within
2%, for releases 1.7 (F33), 1.8 (F34), 1.6 (F35), 1.4 (F36), 1.5 (F37) and
1.2 (F39), with 31 passed for release 1.1 (F40) and 30 for release 1.0
(F41), and every own check passed on them but the timing-model check of
releases 1.0 to 1.2, 1.4, 1.6 and 1.7.

1.2 Open items
--------------

These items stay open in releases 1.7.1 and 1.8.1.

* The shift-mode Liberty models of releases 1.0 to 1.2, 1.4, 1.6, 1.7 and
  1.7.1 give ``scan_en``'s arcs up to 2.7 ps from the block, against the own
  timing-model check's 2 ps (hold 2.6 ps optimistic at FF on 66.5 ps), and
  the cause was not found (``signoff/pending``).
* The bench does not test a LAST_ERROR read whose response a register reset
  drops, or one taken during a core reset, which the rule leaves open, and
  one change of the bench's own history lookup survived its broken-copy
  test.
* The release run (``make signoff SIGNOFF_ARGS=--release``) was not run on
  this commit, so no run has rebuilt releases 1.7.1 and 1.8.1 from a clean
  clone.
* The items of releases 1.7 and 1.8 stay open.

2 Release 1.8, 256x128 macros
=============================

Release 1.8 is the derivative for the next chip: release 1.7's function,
register map and ID with the length table in 2 and the packing buffer in 8
of the kit's ``fakeram_256x128``, 12 macros in all in place of 22. Pair k
of a buffer row (bytes 16k to 16k + 15) is a 128-bit word of macro k, and
every write carries the whole word, with the bytes that a beat does not
bring from the open row. It keeps release 1.4's outline, pins and pin
order and drops into release 1.4's slot. It is built on a level of its own
(``make LEVEL=wide_sram``, ``signoff/gcr_packer_wide_sram.toml``) from the
patched copy with ``eco/wide_sram.patch`` after release 1.7's four patches,
with its own floorplan, clock tree, scan chains, repair and spare cells. The
design is given in the gcr_packer specification, section 19, its review in
the gcr_packer design review, section 8, what the chip top takes in the
gcr_packer integration notes, section 12, and the runs in the run record of
release 1.8. The departure from the memories that item 3 of the
requirements lists is an item of ``signoff/pending``.

.. image:: images/gcr_packer_wide_sram_layout.png
   :alt: Routed layout of release 1.8

The routed layout of release 1.8 (run W2, ``make LEVEL=wide_sram picture``)
has the buffer as two rows of four 84 um macros, page A of each pair facing
page B across the channel of their write word, and the table pair level
with the north row. A larger copy is
``doc/images/gcr_packer_wide_sram_layout_large.png``.

2.1 Targets and results
-----------------------

The following table gives the figures of sign-off run F26 on layout W2
beside release 1.4's (run F15) and release 1.7's (run F24), with the own
checks on each.

==============================  ====================  ====================  ====================
Figure                          Release 1.4 (F15)     Release 1.7 (F24)     Release 1.8 (F26)
==============================  ====================  ====================  ====================
Verdict                         SIGNOFF PASS          SIGNOFF PASS, 31      SIGNOFF PASS, 31
Setup at SS (at least 85 ps)    +100.8 ps             +129.1 ps             +88.8 ps
Hold at FF, at SS               +5.4 ps, +18.7 ps     +9.0 ps, +27.0 ps     +9.0 ps, +23.1 ps
Workload power (at most 195)    192.47 mW             192.67 mW             169.09 mW
Cell area (at most 8,150)       7,821.3 um2           7,882.2 um2           7,883.0 um2
Die area                        49,674.6 um2          41,435.2 um2          49,674.6 um2
Macros                          22                    22                    12
Routed signal wire              495,160 um            523,314 um            538,954 um
Static IR drop                  1.48%                 1.52%                 1.48%
Clock skew, own check           66.4 ps, 50.1 ps      69.5 ps, 48.3 ps      63.8 ps, 37.2 ps
Coverage, lines and branches    99.5%, 99.0%          99.5%, 98.3%          99.5%, 98.0%
Mutants, data and control       100%, 95%             100%, 95%             100%, 95%
Scan chains                     719 to 720 flops      719 to 721 flops      712 to 713 flops
Hold buffers, port cells        1,156, 496            886, 584              1,339, 587
Spare cells                     none                  18 used, 472 free     648 (1.32%)
==============================  ====================  ====================  ====================

The workload power fell by 23.4 mW only because the kit's 256x128 view
gives the 256x64's energy per access, so that figure and every macro path
are estimates. The frozen comparison held release 1.4's ports, pin shapes,
pin order and outline, and ``make check-wide-views`` its LEF pins, pin
order and SDCs but for the insertion delays and the macro derates. The
three planted faults of the pair logic each failed the testbench. Release
run F27 from a clean clone of ``f66d889`` rebuilt releases 1.0 to 1.7 byte
for byte and release 1.8 as layout W2. Release 1.8, judged first, ended
SIGNOFF PASS under the release bars with 32 passed and passed all its own
checks and its view comparison, and releases 1.0 to 1.6 passed after it
with all their own checks. Release 1.7 passed its sign-off in F27 (32
passed), and its own checks were still running at landing
(``runs/release_1.8.rst``).

2.2 Open items
--------------

These items stay open in release 1.8.

* The wider macros did not take wire or congestion out of the array, as the
  plan expected: the routed wire grew by 8.8%, most of it on the read data
  and the assembler's nets, and the first global route left 2.8 times release 1.4's
  short gcell edges. A layout with the read pins of the east column turned
  to their bytes did not route (run W3).
* Setup at SS is +88.8 ps, 12 ps under release 1.4's, in the classes that
  touch the buffer.
* The memories depart from item 3 of the requirements, as listed in
  ``signoff/pending``.
* The directed pairs testbench runs in CI and by ``make LEVEL=wide_sram
  pairs-bench``, not in the sign-off configuration, so its runs add to no
  coverage or mutant figure.
* Mutant 108 survives as in releases 1.0 to 1.7. In lock step with the
  patched RTL it changes byte 47 of ``dst_tdata`` in nine cycles of the
  twenty runs, each while ``dst_tvalid`` is low, where the interface gives
  the data no meaning, and no valid beat.
* Release 1.7's items stay open but those of the metal-only change itself.

3 Release 1.7, metal-only change
================================

Release 1.7 lets firmware clear VALID in LAST_ERROR by writing 1 to bit 31,
and gives ID the revision 0x02 in bits 7:0. The chip top had frozen release
1.6's base layers, so the change is made in metal alone on release 1.6's
routed database: 18 of its spare cells take the new gates and flops, every
other cell keeps its master and place, and the LEF, pins and outline stay
release 1.6's. It is built on a level of its own (``make
LEVEL=error_clear``, ``signoff/gcr_packer_error_clear.toml``), whose
patched RTL, model and testbench come from ``eco/error_clear.patch``. The
design is given in the gcr_packer specification, section 18, its review in
the gcr_packer design review, section 7, what firmware and the chip top see
in the gcr_packer integration notes, section 11, and the runs in the run
record of release 1.7's ECO.

.. image:: images/gcr_packer_error_clear_layout.png
   :alt: Routed layout of release 1.7

The routed layout of release 1.7 (run E7) is drawn as release 1.6's, with
the 18 spares in use in cyan by the register unit on the north edge.

The change rerouted 49 nets (18 new and 31 that gained or lost a pin) on M2
to M6 among release 1.6's wiring held in place, so the masks of M1 (via
pads), M2 to M6 and V1 to V5 change, and M7 to M9, V6 to V8 and every base
layer keep release 1.6's. The ECO's stages take about 40 s, against 2 min
37 s for release 1.6's whole layout.

3.1 Targets and results
-----------------------

The following table gives the figures of sign-off run F24 on layout E7
beside release 1.6's (run F21), with the own checks on each.

==============================  ====================  ====================
Figure                          Release 1.6 (F21)     Release 1.7 (F24)
==============================  ====================  ====================
Verdict                         SIGNOFF PASS, 32      SIGNOFF PASS, 31
Setup at SS                     +128.9 ps             +129.1 ps
Hold at FF, at SS               +9.0 ps, +26.8 ps     +9.0 ps, +27.0 ps
Workload power (at most 195)    192.66 mW             192.67 mW
Cell area (at most 8,150)       7,882.2 um2           7,882.2 um2
Static IR drop                  1.52%                 1.52%
Clock skew, own check           69.5 ps, 48.3 ps      69.5 ps, 48.3 ps
``reg_clk`` insertion, SS, FF   255.9 ps, 145.4 ps    259.8 ps, 148.0 ps
Cells added, removed            new layout            2, 2 (the renames)
Cells resized, moved            new layout            0, 0
Nets rerouted (at most 49)      new layout            49
DRC, router violations          0, 0                  0, 0
Antennas                        no rules in the kit   no rules in the kit
Coverage, lines and branches    99.5%, 99.0%          99.5%, 98.3%
Mutants, data and control       100%, 95%             100%, 95%
Scan chains                     719 to 720 flops      719 to 721 flops
Hold buffers, port cells        886, 584              886, 584
==============================  ====================  ====================

F24 has one check fewer than F21 because its record check wrote the
level's first rows into ``runs/signoff.csv``. Release run F25 from a clean clone of
commit ``4a1f264`` rebuilt releases 1.0 to 1.6 byte for byte and release 1.7
as layout E7, and ended SIGNOFF PASS at all seven levels under the release
bars, release 1.7 with 32 checks passed and its record within 2% of F24's.

3.2 Open items
--------------

These items stay open in release 1.7.

* Coverage lost three branch points that release 1.6's bench reached: the
  in-reset arms of three counter reads, since no run of the patched bench
  reads those counters while CORE_IN_RESET is 1. Coverage passes its limit.
* None of the drawn mutants falls in the new clear logic, since the draw is
  release 1.6's. Fourteen planted faults of the clear each failed a named
  case of the testbench, and one of them is the configuration's fault.
* After a core reset VALID is 0 for many cycles, so a clear that acts there
  can be judged at the ports only by its response.
* The ``reg_clk`` insertion delay rose by 3.9 ps at SS and 2.6 ps at FF, so
  the chip top must take the new SDC files.
* Release 1.7's own checks and the view comparisons at the end of run F25
  had not ended when its session did. They passed to their end later, in a
  clone of ``4a1f264`` on F25's build folder (``runs/release_1.7.rst``), and
  release run F27 runs them again.
* The items of release 1.6 (section 3.2) stay open but one: the spare flops
  in use are on a scan chain and shift-tested.

4 Release 1.6, compact outline
==============================

Release 1.6 is release 1.4's function, clocks, ports and pin order in the
chip top's next slot of at most 42,500 um2, about 1.3 to 1 with the fuse
bank's keep-out at the north-east corner. It is built on a level of its own
(``make LEVEL=compact``, ``signoff/gcr_packer_compact.toml``). As a new base
layout it carries spare cells, so that a later functional change can be made
in metal alone. The design is given in the gcr_packer specification, section
17, what the chip top changes in the gcr_packer integration notes, section
10, and the runs in the run record of release 1.6's layout.

.. image:: images/gcr_packer_compact_layout.png
   :alt: Routed layout of the compact outline

The routed layout of release 1.6 (run C6) is drawn as release 1.4's in
section 5, with the spare cells as dark squares
(``make LEVEL=compact picture``). A larger copy is
``doc/images/gcr_packer_compact_layout_large.png``.

* The buffer array's four rows (171.6 um) set the height. The smallest
  outline that closed is a core of 226.80 x 174.96 um and a die of
  231.12 x 179.28 um (41,435 um2, 16.6% under release 1.4's, 55.5% starting
  utilization), with release 1.4's macro arrangement. One step wider (run
  C1) left five grid spacing violations at the keep-out's edge, and one step
  shorter (runs C3, C7) left seven and twice the congested area.
* Global routing ends with no overflow, and 3.5% of the die asks more than
  detailed routing can fill (2.3% in release 1.4). The densest region is a
  pair channel of the array at 36.9% of its tracks (31.7% in release 1.4).
* 70 clusters of one inverter, buffer, NAND2, NOR2, AO21, AO22 (the mux),
  flop with reset and two tie cells are placed on a 10 x 7 lattice before
  global placement and fixed, so that every point of the core lies within
  25 um of each kind (24.7 um at worst). ``make LEVEL=compact spare-report``
  lists them.
* The first sign-off (F20) read setup +13.7 ps on a scan input crossing the
  die, which the flow had never timed against its functional bound. Repair
  now times ``scan_in`` as it did ``scan_out``, and the path has +223.9 ps.
  The ports' hold aim is 16 ps, for flat timing in the chip top.
* A reviewer with only the requirements, the specification and the planned
  change worked 15 cases (gcr_packer design review, section 6). The one
  rated high was shown to be no fault, one medium was mended in the spare
  stage, two were answered in the specification and one by measurement.

Release 1.6 is commit ``f70ddb3``, and is **signed off**. Run F21,
``signoff run signoff/gcr_packer_compact.toml --record`` on layout C6, ended
SIGNOFF PASS with 31 checks passed, and the eleven own checks passed on it.
Run F22 on the same layout with ``--release`` and the pending item of
section 3.2 ended SIGNOFF PASS with 32 checks passed. Run F23,
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``f70ddb3``
(171 minutes), rebuilt all six layouts. The DEFs of releases 1.0 to 1.5
were unchanged byte for byte and the compact level's was equal to C6, and
all six levels ended SIGNOFF PASS under the release bars. All 58 own checks
and both view comparisons passed (run record of release 1.6).

4.1 Targets and results
-----------------------

The following table gives the figures of sign-off run F21 of layout C6 and
of the own checks on it, with release 1.4's (runs F15, F16) beside them.

+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Target                       | Limit                | Release 1.6 (compact)        | Release 1.4            | Source               |
+==============================+======================+==============================+========================+======================+
| Die area (goal)              | at most 42,500 um2   | 41,435.2 um2                 | 49,674.6 um2 (goal     | sign-off goals       |
|                              |                      |                              | 50,000)                |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Core clock, register clock   | 0.937 ns, 1.874 ns   | met                          | met                    | sign-off slack       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Workload power               | at most 195 mW       | 192.7 mW                     | 192.5 mW (goal 203)    | sign-off power,      |
|                              |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Cell area, spares included   | at most 8,150 um2    | 7,882 um2                    | 7,821 um2              | sign-off goals       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Setup at SS                  | slack >= 0           | +128.9 ps                    | +100.8 ps              | sign-off slack       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Hold at FF and SS            | slack >= 0           | +9.0 ps at FF, +26.8 ps at   | +5.4, +18.7 ps         | sign-off slack       |
|                              |                      | SS                           |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Port budgets                 | as limits            | met                          | met                    | sign-off slack, sdc  |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Hold buffers                 | at most 2,000        | 886, and 584 port buffers    | 1,156 and 496          | own hold buffer      |
|                              |                      | sized as delay cells         |                        | check                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Clock skew over every sink   | at most 80 ps        | 69.5 ps at SS, 48.3 ps at FF | 66.4, 50.1 ps          | own skew check       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Macro lead over launching    | 45 ps at SS by       | 36.9 to 55.5 ps at SS, 20.0  | 38.0 to 53.6, 19.4 to  | hold report          |
| flops                        | design               | to 40.1 ps at FF             | 39.6 ps                |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Port registers near the mean | 5% of the period     | 14.5 ps (limit 46.9)         | 12.8 ps                | sign-off clocks      |
| arrival                      |                      |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Static IR drop per rail      | at most 2.5%         | 1.52%                        | 1.48%                  | sign-off ir          |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| SLVT share                   | at most 32%          | 2.83%                        | 4.14%                  | own SLVT check       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Rules (clock layers,         | zero violations      | 0                            | 0                      | own rule check       |
| padding, free tracks)        |                      |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Scan chains                  | 16 within 10%        | 16 of 719 or 720 flops, 2    | 16, no spares          | own scan shift check |
|                              |                      | lockup latches, 70 spare     |                        |                      |
|                              |                      | flops off the chains         |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Control outputs after reset  | known                | 14 of 14                     | same                   | own four-state check |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Floorplan (aspect, keep-out, | as the outline       | 1.296, 55.5% starting        | 1.292, 46.1%           | own floorplan check  |
| pin sides, macros, layers,   |                      |                              |                        |                      |
| utilization)                 |                      |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Spare cells                  | each kind within     | 24.7 um, 490 spares (1.0%)   | none                   | own spare check      |
|                              | about 25 um, about   | and 140 ties                 |                        |                      |
|                              | 1%                   |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Ports and pin order          | release 1.4's        | same                         | release 1.2's          | sign-off frozen      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| DRC, LVS, routing            | clean                | clean, 0 router violations   | clean                  | sign-off drc, lvs,   |
|                              |                      |                              |                        | routing              |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Throughput                   | 64.0 bytes a cycle   | 64.0                         | 64.0                   | bench workload       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Drain wait with              | at most 8 cycles     | 8                            | 8                      | bench, sign-off      |
| ``dst_tready`` high          |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Coverage, lines and branches | as limits            | 99.5%, 99.0%                 | same                   | sign-off coverage    |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Mutants (data, control)      | as limits            | 100%, 95%                    | same                   | sign-off mutants     |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+

4.2 Open items
--------------

These items stay open in release 1.6.

* The starting utilization is 55.5% where item 9 of the requirements asks
  for 46%, which the locked slot of 42,500 um2 cannot hold (47,867 um2 of
  core). It stands in ``signoff/pending`` as a departure of the locked
  limits from the requirements.
* The clock, reset and scan pins stand under lane 0's macros, where the
  tightest gcell lies (gcr_packer design review, row J2). Routing and timing
  there pass, and moving them was not tried.
* The next outline step down (run C7) was not closed.
* Flat timing inside a chip top was not run. The ports keep +10.1 ps of
  hold at FF in the block alone.
* A spare flop taken into use is not on a scan chain. The use of the spares
  rests on the rules of the gcr_packer integration notes, section 10.1,
  which no change has exercised yet.
* The macro figures rest on typical-only views, and the one surviving
  control mutant is release 1.4's.

5 Release 1.5, 1.2 GHz grade
============================

Release 1.5 is release 1.4 at the chip's faster grade, whose LPDDR5X-9600
controller gives a 1.2 GHz core clock (``clk`` at 0.833 ns, ``reg_clk`` at
1.666 ns). It keeps release 1.4's function, tests, ports, pins, pin order,
outline and port budgets, and is closed on a level of its own
(``make LEVEL=1200mhz``, ``signoff/gcr_packer_1200mhz.toml``). Release 1.4
stays the 1.067 GHz grade. The design is given in the gcr_packer
specification, section 16, and the runs in the run record of release 1.5's
layout.

.. image:: images/gcr_packer_1200mhz_layout.png
   :alt: Routed layout of the 1.2 GHz grade

The routed layout of release 1.5 (run R13) is drawn as release 1.4's
(``make LEVEL=1200mhz picture``). A larger copy is
``doc/images/gcr_packer_1200mhz_layout_large.png``.

* Release 1.4's layout timed by sign-off at the grade's clocks missed setup
  at SS by 3.2 ps at 2 endpoints, on the planner's issue counter to the
  queue's write buffer, a ripple of nine full adders (run T1). Every other
  class met, the planner's own paths by +2.9 ps.
* Synthesized from its own copy of release 1.4's patched RTL at 0.833 ns,
  that path maps to 16 cells in place of 25, and the grade's first layout
  met setup with +50.2 ps (runs R12, F17). No RTL change was needed.
* The floorplan, macro places, pins, grid, reserved tracks, chain order,
  clock trees and hold plan are release 1.4's, with release 1.4's core.
  Setup repair aims 20 ps above zero, and the routing and ECO stages pad
  hold to 10 ps, which raised sign-off's hold at FF from +3.6 ps on R12 to
  +6.5 ps on R13 (run F18).
* A reviewer with only the requirements, the specification and the planned
  change worked 13 cases (gcr_packer design review, section 5). Of the four
  medium ones, two were answered by measurement on R13, one mended a stale
  core size in the specification, and one rested on a file that the
  reviewer was not given.

Release 1.5 is commit ``21933b3``, and is **signed off**. Run F18,
``signoff run signoff/gcr_packer_1200mhz.toml --record`` on layout R13 in
the work tree, ended SIGNOFF PASS with 31 checks passed and nothing pending,
and the ten own checks and the comparison of its views with release 1.4's
passed. Run F19, ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
``21933b3`` (130 minutes), rebuilt all five layouts. The DEFs of releases
1.0 to 1.4 were unchanged byte for byte and the grade's was equal to R13,
and all five levels ended SIGNOFF PASS under the release bars. All 47 own
checks passed, and both view comparisons passed (run record of release
1.5).

5.1 Targets and results
-----------------------

The following table gives the figures of sign-off run F18 of layout R13 and
of the own checks on it, with release 1.4's (runs F15, F16) beside them.

+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Target                       | Limit                | Release 1.5 (1.2 GHz)        | Release 1.4 (1.067     | Source               |
|                              |                      |                              | GHz)                   |                      |
+==============================+======================+==============================+========================+======================+
| Core clock, register clock   | 0.833 ns, 1.666 ns   | met                          | 0.937 ns, 1.874 ns     | sign-off slack       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Workload power               | at most 222 mW       | 216.4 mW                     | 192.5 mW (goal 203)    | sign-off power,      |
|                              |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Cell area                    | at most 8,200 um2    | 7,861 um2                    | 7,821 um2              | sign-off goals       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Setup at SS                  | slack >= 0           | +43.2 ps                     | +100.8 ps              | sign-off slack       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Hold at FF and SS            | slack >= 0           | +6.5 ps at FF, +23.1 ps at   | +5.4, +18.7 ps         | sign-off slack       |
|                              |                      | SS                           |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Port budgets                 | as limits            | met                          | met                    | sign-off slack, sdc  |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Hold buffers                 | at most 2,000        | 1,342, and 570 port buffers  | 1,156 and 496          | own hold buffer      |
|                              |                      | sized as delay cells         |                        | check                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Clock skew over every sink   | at most 80 ps        | 70.3 ps at SS, 43.8 ps at FF | 66.4, 50.1 ps          | own skew check       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Macro lead over launching    | 45 ps at SS by       | 38.5 to 55.2 ps at SS, 25.3  | 38.0 to 53.6, 19.4 to  | hold report          |
| flops                        | design               | to 35.9 ps at FF             | 39.6 ps                |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Port registers near the mean | 5% of the period     | 16.9 ps (limit 41.7)         | 12.8 ps (limit 46.9)   | sign-off clocks      |
| arrival                      |                      |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Static IR drop per rail      | at most 2.5%         | 1.67%                        | 1.48%                  | sign-off ir          |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| SLVT share                   | at most 32%          | 3.53%                        | 4.14%                  | own SLVT check       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Rules (clock layers,         | zero violations      | 0                            | 0                      | own rule check       |
| padding, free tracks)        |                      |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Scan chains                  | 16 within 10%        | 16 of 719 or 720 flops, 2    | same                   | own scan shift check |
|                              |                      | lockup latches               |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Control outputs after reset  | known                | 14 of 14                     | same                   | own four-state check |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Ports, pins, pin order,      | release 1.4's        | same                         | release 1.2's          | sign-off frozen,     |
| outline                      |                      |                              |                        | view comparison      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| DRC, LVS, routing            | clean                | clean, 0 router violations   | clean                  | sign-off drc, lvs,   |
|                              |                      |                              |                        | routing              |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Die area (goal)              | at most 50,000 um2   | 49,674.6 um2                 | same                   | sign-off goals       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Throughput                   | 64.0 bytes a cycle   | 64.0                         | 64.0                   | bench workload       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Drain wait with              | at most 8 cycles     | 8                            | 8                      | bench, sign-off      |
| ``dst_tready`` high          |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Coverage, lines and branches | as limits            | 99.5%, 99.0%                 | same                   | sign-off coverage    |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Mutants (data, control)      | as limits            | 100%, 95%                    | same                   | sign-off mutants     |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+

5.2 Open items
--------------

These items stay open in release 1.5.

* Setup at SS has 43.2 ps where release 1.4 had 100.8 ps. The worst class
  is the ``src_`` inputs, whose delay cells hold +7.2 ps of hold at FF.
* Hold at FF is +6.5 ps in the block alone. Flat timing inside a chip top
  was not run, and it has read 4 to 6 ps worse than the block alone.
* The macro figures rest on typical-only views, as in release 1.4, and the
  one surviving control mutant is release 1.4's.
* Every item open in release 1.4 (section 5.2) stays open.

6 Release 1.4
=============

Release 1.4 gates the clocks of the 22 SRAM macros and of the pending
segment copy in the RTL, and lays the result out as release 1.3 was laid
out. It has the same function, tests, pins, pin order, outline, supply pins
and LEF pins as release 1.2, which the chip top takes in its place. It
closes the workload power that release 1.3 missed (run record of release
1.4's layout).

.. image:: images/gcr_packer_layout.png
   :alt: Routed layout of release 1.4

The routed layout of release 1.4 (run R11) is drawn by
``flow/picture_units.py`` (``make LEVEL=recovery picture``) without wiring
or filler. Standard cells are coloured by unit and macros by group, the fuse
keep-out is hatched at the north-east corner, and the pins of each interface
are drawn in the colour of the unit they feed. Data runs from the source
pins on the west edge to the destination pins on the east edge. A larger
copy is ``doc/images/gcr_packer_layout_large.png``.

* On the workload, the macros' chip enables are high in 77.6% to 85.4% of
  the edges, and each macro's view charges 2.87 mW of clock-pin power
  whether it is enabled or not (run A1, workload activity of release 1.3).
* ``eco/clock_gating.patch``, after the drain priority patch, puts a clock
  gate in each SRAM wrapper, opened by the macro's registered chip enable,
  with ``scan_en`` as test enable, and a gate on the 53 flops of the pending
  segment copy, opened by ``start_event``. No other register bank pays for a
  gate with the enables that the RTL has (gcr_packer specification, section
  15).
* The recovery level patches and synthesizes its own copy, and its macro
  clock branch drives the gates beside the macro pins in place of release
  1.3's pin buffers, sized from ICGx3 to ICGx5 to keep the 45 ps lead at SS.
* A reviewer with only the requirements, the specification and the planned
  change worked 15 cases (gcr_packer design review, section 4). The two
  medium ones were answered by measurement and by sign-off's equivalence,
  and one low one was fixed in the tree script.

The gates saved 12.4 mW at the macros and 0.06 mW at the pending copy,
within 1% of the estimate from the activity, and take 0.28 mW themselves in
place of the 0.38 mW of the pin buffers. The macro figures rest on the
typical-only views and are estimates.

Release 1.4 is commit ``18be31a``, and is **signed off**. Run F15,
``signoff run signoff/gcr_packer_recovery.toml --record`` on layout R11 in
the work tree, ended SIGNOFF PASS with 31 checks passed and nothing pending,
and the ten own checks and the release-view comparison passed on R11. Run
F16, ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``18be31a``
(94 minutes), rebuilt all four layouts byte for byte, with the DEFs of
releases 1.0 to 1.2 unchanged, and ended SIGNOFF PASS for all four levels
under the release bars. All 37 own checks passed, and release 1.4's views
passed the comparison with release 1.0's (run record of release 1.4).

6.1 Targets and results
-----------------------

The following table gives the figures of sign-off run F15 of layout R11 and
of the own checks on it, with release 1.3's (runs F12, F13) beside them.

+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Target                       | Limit                | Release 1.4                  | Release 1.3            | Source               |
+==============================+======================+==============================+========================+======================+
| Workload power               | at most 203 mW       | 192.5 mW                     | 205.0 mW               | sign-off power,      |
|                              |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Cell area                    | at most 8,150 um2    | 7,821 um2                    | 7,813 um2              | sign-off goals       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Setup at SS                  | at least +85 ps      | +100.8 ps                    | +118.0 ps              | sign-off slack,      |
|                              |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Hold at FF and SS            | slack >= 0           | +5.4 ps at FF, +18.7 ps at   | +7.4, +26.2 ps         | sign-off slack       |
|                              |                      | SS                           |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Hold buffers                 | at most 2,000        | 1,156, and 496 port buffers  | 958 and 523            | own hold buffer      |
|                              |                      | sized as delay cells         |                        | check                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Clock skew over every sink   | at most 80 ps        | 66.4 ps at SS, 50.1 ps at FF | 66.8, 47.3 ps          | own skew check       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Macro lead over launching    | 45 ps at SS by       | 38.0 to 53.6 ps at SS, 19.4  | 38.4 to 52.4, 17.1 to  | hold report          |
| flops                        | design               | to 39.6 ps at FF             | 33.0 ps                |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Port registers near the mean | 5% of the period     | 12.8 ps                      | 11.3 ps                | sign-off clocks      |
| arrival                      |                      |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Static IR drop per rail      | at most 2.5%         | 1.48%                        | 1.66%                  | sign-off ir          |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| SLVT share                   | at most 32%          | 4.14%                        | 3.53%                  | own SLVT check       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Rules (clock layers,         | zero violations      | 0                            | 0                      | own rule check       |
| padding, free tracks)        |                      |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Scan chains                  | 16 within 10%        | 16 of 719 or 720 flops, 2    | same                   | own scan shift check |
|                              |                      | lockup latches               |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Control outputs after reset  | known                | 14 of 14                     | same                   | own four-state check |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| DRC, LVS, routing            | clean                | clean, 0 router violations   | clean                  | sign-off drc, lvs,   |
|                              |                      |                              |                        | routing              |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Die area (goal)              | at most 50,000 um2   | 49,674.6 um2                 | same                   | sign-off goals       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Throughput                   | 64.0 bytes a cycle   | 64.0                         | 64.0                   | bench workload       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Drain wait with              | at most 8 cycles     | 8                            | 8                      | bench, sign-off      |
| ``dst_tready`` high          |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Coverage, lines and branches | as limits            | 99.5%, 99.0%                 | same                   | sign-off coverage    |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Mutants (data, control)      | as limits            | 100%, 95%                    | same                   | sign-off mutants     |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+

6.2 Open items
--------------

These items stay open in release 1.4.

* The saving at the macros and every macro timing figure rest on
  typical-only views, whose clock-pin energy does not depend on the chip
  enable. The margin of 5 ps more at the macro inputs covers sign-off's 10%
  derate of such views, not a real FF view.
* Register groups behind no gate could save at most 2.25 mW more with an
  ideal gate each (workload activity of release 1.4), but almost all of
  them load at every edge with no enable of their own.
* Hold cells rose by 198 over release 1.3, mostly at the length table and
  queue macros, whose SLVT gates give the lowest leads at FF.
* Still open from release 1.3 (section 6.2) are the two lockup latches'
  long leaf nets and the hold need taken with the port delay cells in
  place. Still open from earlier releases are the 266 CRC compare points on
  random cycles, one RC model for SS and FF, and one timer that both writes
  and checks the timing models.

7 Release 1.3
=============

Release 1.4 replaces release 1.3, which was never signed off. This section
is kept as its record.

Release 1.3 is a new layout of release 1.2's function, which the chip top
takes in release 1.2's place. It has the same RTL, patches and tests, and
the same pins, pin order, outline, supply pins and LEF pins. It recovers the
hold buffers and some of the power that release 1.2 carried, at their
causes (run record of release 1.3's layout).

* The macro clock pins hang on a branch of their own from the ``clk`` pin,
  with RVT stages, built to lead the registers by 45 ps at SS (38 to 52 ps
  at SS and 17 to 33 ps at FF against their launching flops, where release
  1.2 reached 21 to 30 and 11 to 20).
* The register tree has BUFx4f leaves of up to 40 registers.
* The scan chains are ordered by clock leaf after the tree, so 10,967 of
  11,499 shift neighbours share a leaf buffer.
* The input ports keep their hold budget of 0 at the mean arrival, and the
  repair stays at the ports. A port buffer with one load becomes one of the
  kit's delay cells, and another port that needs delay gets one delay cell
  behind its buffer.
* The kit's delay cells are released to hold repair alone, which pads only
  the endpoints under its margin, and the margins are derived from the gaps
  between the flow and sign-off (gcr_packer specification, section 7.4).

The new level is ``make LEVEL=recovery layout`` (``scripts/recovery.mk``,
``flow/recovery_*.tcl``), from the drain level's netlist and release 1.0's
floorplan, macro places, power grid and reserved tracks. It is signed off
with ``signoff/gcr_packer_recovery.toml``, whose ``[frozen]`` table keeps
release 1.2's ports, pins, pin order and outline, and ``views/`` holds its
views. The gcr_packer design review, section 3, gives the review of the
plan.

Release 1.3 is commit ``ca68a1f``, and is **not signed off**. The workload
power of 205.0 mW missed its target of 203 mW and stood in
``signoff/pending``, and everything else passed. Run F12,
``signoff run signoff/gcr_packer_recovery.toml --record`` on layout R9 of
that commit's flow, ended SIGNOFF OPEN with 30 checks passed and only the
power goal open, and the ten own checks passed on R9. Run F13,
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
``ca68a1f`` (85 minutes), rebuilt all four layouts byte for byte, with the
DEFs of releases 1.0 to 1.2 unchanged from release 1.2's run F11. It ended
SIGNOFF PASS for releases 1.0, 1.1 and 1.2, and SIGNOFF FAIL for release
1.3 with 31 checks passed and only the power goal failed, as the release
bars count an open item. All 37 own checks passed on the four layouts, and
release 1.3's views passed the comparison with release 1.0's (run record
of release 1.3).

7.1 Targets and results
-----------------------

The following table gives the figures of sign-off run F12 of layout R9 and
of the own checks on it, with release 1.2's (runs F10, F11) beside them.

+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Target                       | Limit                | Release 1.3                  | Release 1.2            | Source               |
+==============================+======================+==============================+========================+======================+
| Hold buffers                 | at most 2,000        | 958, and 523 port buffers    | 6,176                  | own hold buffer      |
|                              |                      | sized as delay cells         |                        | check                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Workload power               | at most 203 mW       | **205.0 mW, missed**         | 208.1 mW               | sign-off power,      |
|                              |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Cell area                    | at most 8,150 um2    | 7,813 um2                    | 8,365 um2              | sign-off goals       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Setup at SS                  | at least +85 ps      | +118.0 ps                    | +90.5 ps               | sign-off slack,      |
|                              |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Hold at FF and SS            | slack >= 0           | +7.4 ps at FF, +26.2 ps at   | +5.4, +19.3 ps         | sign-off slack       |
|                              |                      | SS                           |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Clock skew over every sink   | at most 80 ps        | 66.8 ps at SS, 47.3 ps at FF | 47.2, 29.9 ps          | own skew check       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Port registers near the mean | 5% of the period     | 11.3 ps                      | 9.7 ps                 | sign-off clocks      |
| arrival                      |                      |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Static IR drop per rail      | at most 2.5%         | 1.66%                        | 1.66%                  | sign-off ir          |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| SLVT share                   | at most 32%          | 3.53%                        | 2.03%                  | own SLVT check       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Rules (clock layers,         | zero violations      | 0                            | 0                      | own rule check       |
| padding, free tracks)        |                      |                              |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Scan chains                  | 16 within 10%        | 16 of 719 or 720 flops, 2    | 717 to 733             | own scan shift check |
|                              |                      | lockup latches               |                        |                      |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| DRC, LVS, routing            | clean                | clean, 0 router violations   | clean                  | sign-off drc, lvs,   |
|                              |                      |                              |                        | routing              |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Die area (goal)              | at most 50,000 um2   | 49,674.6 um2                 | same                   | sign-off goals       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Throughput                   | 64.0 bytes a cycle   | 64.0                         | 64.0                   | bench workload       |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Drain wait with              | at most 8 cycles     | 8                            | 8                      | bench, sign-off      |
| ``dst_tready`` high          |                      |                              |                        | goals                |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Coverage, lines and branches | as limits            | 99.5%, 99.0%                 | same                   | sign-off coverage    |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+
| Mutants (data, control)      | as limits            | 100%, 95%                    | same                   | sign-off mutants     |
+------------------------------+----------------------+------------------------------+------------------------+----------------------+

The power is 3.1 mW below release 1.2's, from the clock network (1.39 mW),
the hold cells (1.11 mW), the registers' outputs (0.26 mW) and the other
logic (0.34 mW). Of the cells' 102 mW, the macros' clock pins take 63.2 mW
by their views and the registers' clock pins most of 14.7 mW. Release 1.3's
RTL gates no macro clock, and its 25 clock gates hold 3,392 of the 11,513
flops, so 8,121 flops and all 22 macros take every edge (run A1, workload
activity of release 1.3). Power-driven placement on random inputs, power
recovery after setup repair and denser placements each gained nothing.

7.2 Open items
--------------

These items were open in release 1.3.

* The workload power of 205.0 mW missed 203 mW. Release 1.4 closes it by
  gating the macros' clocks.
* The macros' views are typical only, so the macro hold figures are
  estimates. The margin of 5 ps more at their inputs covers sign-off's 10%
  derate of such views, not a real FF view.
* The macro branch shares only the ``clk`` pin's net with the register
  tree, so the derates take about 14 ps of the lead at FF at the macro
  inputs.
* The hold need after the change was taken with the port buffers that are
  delay cells left in place.
* The two lockup latches keep leaf buffers 55 and 67 um away, which the
  checks pass but which lengthens those leaf nets.
* Still open from earlier releases are the 266 CRC compare points on random
  cycles, one RC model for SS and FF, and one timer that both writes and
  checks the timing models.

8 Release 1.2
=============

Release 1.2 bounds the destination's wait after back-pressure. In release
1.1, when ``dst_tready`` fell while the drain read the last six rows of a
page, the fill could write the next page into the same buffer in every
cycle, and the drain then waited up to 255 cycles with ``dst_tready`` high.
The page assembler now closes those rows again as soon as a fill write
blocks a drain read that has room in the output queue, until the drain's
last read. With ``dst_tready`` high a page under way now waits at most 8
cycles for its next beat (gcr_packer specification, section 13), and the
source waits instead. The destination carried 63.05 to 63.85 bytes a cycle
over its ready cycles in the runs with back-pressure, against 50.55 to
61.80 in release 1.1 (run B3), and the workload keeps 64.0.

The change was made as a second functional ECO, on the routed database of
release 1.1, which keeps release 1.0's pins, pin order, outline, placement,
clock tree, macros, power grid and reserved tracks. The patch
``eco/drain_priority.patch`` goes onto a copy under ``build/drain/src``
after ``eco/last_error.patch``. The ECO is stages 9_0 to 9_2 on
``build/last_error/layout/final.odb`` (``make LEVEL=drain layout``), the
same scripts that now also build release 1.1, and it is signed off with
``signoff/gcr_packer_drain.toml``, whose ``[frozen]`` table starts from
release 1.1's DEF. The record of runs B3, E2 and F10 gives the cause, the
fix, the drain wait of every run before and after, the cells and nets
changed and the layout figures, and the gcr_packer design review, section
2, gives the review of the change.

Release 1.2 is commit ``3e74908``. Run F11, ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of that commit (80 minutes),
rebuilt the layouts of releases 1.0, 1.1 and 1.2 byte for byte and ended
**SIGNOFF PASS** at all three levels under the release bars with nothing
open. 32 checks passed for release 1.2, among them the planted fault of
release 1.1's row limit, which the testbench's bound catches, 31 for
release 1.1 and 30 for release 1.0. The nine own checks passed on all three
layouts, and release 1.2's views passed the comparison with release 1.0's.
Its figures equal those of run F10, the sign-off command with ``--record``
in the work tree. The run record of release 1.2 gives the run and the views
with their sizes.

8.1 Targets and results
-----------------------

The following table gives the figures of sign-off run F11 of the ECO layout
(E2, equal to F10) and of the own checks on it, unless a row says
otherwise.

+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Target                         | Limit                          | Measured                                 | Source                          |
+================================+================================+==========================================+=================================+
| Setup at SS, 0.937 ns and      | slack >= 0                     | +90.5 ps (release 1.1: +55.6)            | sign-off slack                  |
| 1.874 ns                       |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Hold at SS and FF              | slack >= 0                     | +5.4 ps at FF, +19.3 ps at SS            | sign-off slack                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Uncertainty, derates           | 28 / 8 ps, 5% OCV, macros +40% | as required                              | sign-off sdc                    |
|                                | / -25%                         |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Clock skew                     | at most 80 ps                  | 47.2 ps over every sink with the macros' | own skew check                  |
|                                |                                | clock pins (SS)                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Port registers near the mean   | 5% of the period               | 9.7 ps                                   | sign-off clocks                 |
| arrival                        |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Port budgets (src, dst, len,   | 470, 420, 330, 375, 940 ps     | met                                      | sign-off sdc, slack             |
| map, axil)                     |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Throughput at one live 64-byte | 64.0 bytes a cycle             | 64.0                                     | bench workload, sign-off goals  |
| unit per window                |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Drain wait with ``dst_tready`` | at most 8 cycles               | 8 (release 1.1: 255)                     | bench, sign-off goals           |
| high (goal of the ECO)         |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Static IR drop per rail        | at most 2.5%                   | 1.66% (11.6 mV) on the worse rail        | sign-off ir                     |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| SLVT share                     | at most 32%                    | 2.03%                                    | own SLVT check                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Die area (goal)                | at most 50,000 um2             | 49,674.6 um2                             | sign-off goals                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Signal layers                  | M1 to M7                       | M2 to M7, nothing on M8 or M9            | sign-off routing                |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Manufacturability rules        | 0 violations                   | \(a) 0, (b) 0, (c) 0                     | own rule report                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Scan                           | 16 chains within 10%           | 717 to 733 flops, all shift              | own scan check                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| DRC, LVS                       | clean                          | 0 violations, LVS passes                 | sign-off drc, lvs               |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Frozen release 1.1 layout      | placement, pins, pin order,    | unchanged but the new clock sink and 11  | sign-off frozen                 |
|                                | outline, clock tree            | removed cells                            |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| ECO goals                      | cells added 23, removed 11,    | 23, 11, 0, 0, 65                         | sign-off goals                  |
|                                | resized 0, moved 0, nets       |                                          |                                 |
|                                | rerouted 65                    |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Equivalence                    | ECO netlist = patched          | proved                                   | sign-off equiv                  |
|                                | synthesis                      |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Size                           | about 50,000 placed instances  | 61,620 placed: 53,225 standard cells,    | ``scripts/count_instances.py``, |
|                                | (estimate)                     | 8,373 taps and end caps, 22 macros       | run E2                          |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Power (workload, typical       | none                           | 208.1 mW                                 | sign-off power                  |
| corner)                        |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Coverage                       | 90% of lines and branches      | 99.5% and 99.0%                          | sign-off coverage               |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Mutants                        | 85% and 70%                    | 100% (30 of 30) and 95% (19 of 20)       | sign-off mutants                |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Hand-off views                 | equal to a fresh build         | 8 of 8; LEF pins and pin order equal     | sign-off rebuilt, own           |
|                                |                                | release 1.0's, SDCs differ in the        | release-view check              |
|                                |                                | insertion delays only                    |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+

These excerpts of the sign-off report of run F11 show the verdict.

::

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gcr_packer_drain: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults

8.2 Open items
--------------

These stay open, each with its reason, and none of them is a sign-off item.

* After back-pressure in a page's last six drain reads, the source now
  waits until the drain's last read, a few cycles for each read left plus
  any further time with ``dst_tready`` low. The drain hold case measures it
  over the whole case (5,152 cycles of source wait in 24,399, against 7,528
  in 26,775 on release 1.1), not for each hold.
* The drain hold case aims no FLUSH and no core reset at the cycles in
  which the rows are closed (gcr_packer design review, rows D6 and D8).
  Those rest on the random timing of the flush and resets runs.
* Mutant 108 (``gcr_page_assembler.sv:175``, open_row byte 47) survives on
  every release. It changes ``dst_tdata`` only while ``dst_tvalid`` is low,
  which the interface leaves undefined. The record of run B2 shows this and
  explains why no valid beat can carry the stale byte.
* Each ECO's incremental routing rewires a few nets that kept their pins
  (2 in release 1.2, 436 in release 1.1), and the router offers no way to
  hold them.
* The timing round of each ECO lifts the filler near its cells and puts it
  back under the same names, so the database deletes and recreates those
  cells.
* In the sign-off rtl check, 266 of the compare points (the CRC state) rest
  on 20,000 random cycles, not on proof. The final netlist is proved
  against synthesis.
* 6,176 hold buffers remain (10% of the instances). The macro clock lead
  reaches about half of its 40 ps target, and the input ports and scan
  paths keep theirs (record of runs R3 to R5 and F5). Closed in release
  1.3, which has 958 hold cells (run R9).
* The kit's extraction rules hold one model, so the SS and FF parasitics
  are the same, and every figure on a macro path rests on a typical-only
  view and is an estimate.
* The router's timer both writes the timing models and times the block for
  their check, so an error of that timer that both share goes unseen.
* CI runs the early sign-off check on release 1.0's placed layout only.
  Closed with release 1.3, since CI runs it on every level. The ECO levels
  start from routed databases and are judged by their whole sign-off runs.

9 Release 1.1
=============

Release 1.1 adds the read-only register LAST_ERROR (0x038), which holds the
slot and the error bits of the latest mapping update sent with a CRC or
length error. It was made as a functional ECO on the routed database of
release 1.0, which the chip top already has, so the pins, pin order,
outline, placement, clock tree, macros, power grid and reserved tracks are
unchanged. The frozen RTL, model and testbench stay as release 1.0 left
them, and the change is the patch ``eco/last_error.patch``, which make
applies to a copy under ``build/last_error/src``. The ECO is the scripted
stages 9_0 to 9_2 on ``build/layout/final.odb`` (``make LEVEL=last_error
layout``), signed off with ``signoff/gcr_packer_last_error.toml``, whose
``[frozen]`` table starts from release 1.0's DEF. The record of runs E1 and
F8 gives the patch, the cells and nets it changed and the figures before
and after.

Release 1.1 is commit ``a99d54b``. Run F9, ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of that commit (40 minutes),
rebuilt release 1.0's layout byte for byte and the ECO on it, and ended
**SIGNOFF PASS** at both levels under the release bars with nothing open.
31 checks passed for the ECO and 30 for release 1.0's layout. The nine own
checks passed on both layouts, and release 1.1's views passed the
comparison with release 1.0's. The run record of release 1.1 gives the run
and the views with their sizes.

9.1 Targets and results
-----------------------

The following table gives the figures of sign-off run F9 of the ECO layout
(E1, equal to F8) and of the own checks on it, unless a row says otherwise.

+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Target                         | Limit                          | Measured                                 | Source                          |
+================================+================================+==========================================+=================================+
| Setup at SS, 0.937 ns and      | slack >= 0                     | +55.6 ps (release 1.0: +94.7)            | sign-off slack                  |
| 1.874 ns                       |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Hold at SS and FF              | slack >= 0                     | +5.4 ps at FF, +19.3 ps at SS            | sign-off slack                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Uncertainty, derates           | 28 / 8 ps, 5% OCV, macros +40% | as required                              | sign-off sdc                    |
|                                | / -25%                         |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Clock skew                     | at most 80 ps                  | 47.1 ps over every sink with the macros' | own skew check                  |
|                                |                                | clock pins (SS)                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Port registers near the mean   | 5% of the period               | 8.0 ps                                   | sign-off clocks                 |
| arrival                        |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Port budgets (src, dst, len,   | 470, 420, 330, 375, 940 ps     | met                                      | sign-off sdc, slack             |
| map, axil)                     |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Throughput at one live 64-byte | 64.0 bytes a cycle             | 64.0                                     | bench workload, sign-off goals  |
| unit per window                |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Static IR drop per rail        | at most 2.5%                   | 1.66% (11.6 mV) on the worse rail        | sign-off ir                     |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| SLVT share                     | at most 32%                    | 2.03%                                    | own SLVT check                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Die area (goal)                | at most 50,000 um2             | 49,674.6 um2                             | sign-off goals                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Signal layers                  | M1 to M7                       | M2 to M7, nothing on M8 or M9            | sign-off routing                |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Manufacturability rules        | 0 violations                   | \(a) 0, (b) 0, (c) 0                     | own rule report                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Scan                           | 16 chains within 10%           | 717 to 733 flops (734 with the lockup    | own scan check                  |
|                                |                                | latch of chain 9), all shift             |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| DRC, LVS                       | clean                          | 0 violations, LVS passes                 | sign-off drc, lvs               |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Frozen release 1.0 layout      | placement, pins, pin order,    | unchanged but the 29 new clock sinks and | sign-off frozen                 |
|                                | outline, clock tree            | 108 removed cells                        |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| ECO goals                      | cells added 226, removed 108,  | 226, 108, 0, 0, 1,003                    | sign-off goals                  |
|                                | resized 0, moved 0, nets       |                                          |                                 |
|                                | rerouted 1,003                 |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Equivalence                    | ECO netlist = patched          | proved                                   | sign-off equiv                  |
|                                | synthesis                      |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Size                           | about 50,000 placed instances  | 61,608 placed: 53,213 standard cells,    | ``scripts/count_instances.py``, |
|                                | (estimate)                     | 8,373 taps and end caps, 22 macros       | run E1                          |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Power (workload, typical       | none                           | 208.1 mW                                 | sign-off power                  |
| corner)                        |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Coverage                       | 90% of lines and branches      | 99.5% and 98.0%                          | sign-off coverage               |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Mutants                        | 85% and 70%                    | 100% (30 of 30) and 95% (19 of 20)       | sign-off mutants                |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Hand-off views                 | equal to a fresh build         | 8 of 8; LEF pins and pin order equal     | sign-off rebuilt, own           |
|                                |                                | release 1.0's, SDCs differ in the        | release-view check              |
|                                |                                | insertion delays only                    |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+

These excerpts of the sign-off report of run F9 show the verdict.

::

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults

9.2 Open items
--------------

These stay open, each with its reason, and none of them is a sign-off item.

* Setup slack at SS fell from +94.7 to +55.6 ps on the new read-mux cone,
  which reuses the inverter that drives ``control_reset`` to the old mux
  (record of runs E1 and F8, section 5). It meets the limit and the flow's
  margin, so the ECO's timing round left it.
* 436 of the 1,003 rerouted nets kept their pins and were rewired by the
  router around the new wires. The router offers no way to hold them.
* The ECO took about two minutes, against two and a half for the whole
  layout, so it saves little time on this flow.
* Mutant 108 (``gcr_page_assembler.sv:175``, open_row byte 47) survives on
  both releases. It changes ``dst_tdata`` only while ``dst_tvalid`` is low,
  which the interface leaves undefined. The record of run B2 shows this
  over 328,641 compared cycles and explains why no valid beat can carry the
  stale byte.
* A probe of run B2 found that a fill writing a page buffer in every cycle
  keeps that buffer's drain from reading, for up to 275 cycles in a row
  after back-pressure. The data stay correct, but the drain of one row a
  cycle that the specification assumes does not hold then. Release 1.2
  closes it. The wait with ``dst_tready`` high was 255 cycles on release
  1.1 and is at most 8 (run B3).
* In the sign-off rtl check, 266 of the compare points (the CRC state) rest
  on 20,000 random cycles, not on proof. The final netlist is proved
  against synthesis.
* 6,176 hold buffers remain (10% of the instances). The macro clock lead
  reaches about half of its 40 ps target, and the input ports and scan
  paths keep theirs (record of runs R3 to R5 and F5).
* The kit's extraction rules hold one model, so the SS and FF parasitics
  are the same, and every figure on a macro path rests on a typical-only
  view and is an estimate.
* The router's timer both writes the timing models and times the block for
  their check, so an error of that timer that both share goes unseen. The
  check's case of a fast model with the slow clock-to-output is built by
  splicing tables.

10 Release 1.0
==============

Release 1.0 is commit ``fd9d546``. Run F7, ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of that commit (21 minutes), ended
**SIGNOFF PASS** under the release bars with 30 checks passed and nothing
open, and the eight own checks passed. The run record of release 1.0 gives
the run and the views with their sizes. Its figures equal those of run F6.
Two own checks were made stricter after the release (pin clearance and lane
heights, and the timing models port by port) and pass on the release
layout, as the record says.

10.1 Targets and results
------------------------

The following table gives the figures of sign-off runs F6 and F7 (release
1.0, equal figures) and of the own checks on their layout, unless a row says
otherwise.

+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Target                         | Limit                          | Measured                                 | Source                          |
+================================+================================+==========================================+=================================+
| Setup at SS, 0.937 ns and      | slack >= 0                     | +94.7 ps                                 | sign-off slack                  |
| 1.874 ns                       |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Hold at SS and FF              | slack >= 0                     | +5.8 ps at FF, +19.1 ps at SS            | sign-off slack                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Uncertainty, derates           | 28 / 8 ps, 5% OCV, macros +40% | as required                              | sign-off sdc                    |
|                                | / -25%                         |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Clock skew                     | at most 80 ps                  | 47.1 ps over every sink with the macros' | own skew check, sign-off clocks |
|                                |                                | clock pins (SS), 20.3 ps over the        |                                 |
|                                |                                | registers                                |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Port registers near the mean   | 5% of the period               | 8.8 ps                                   | sign-off clocks                 |
| arrival                        |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Port budgets (src, dst, len,   | 470, 420, 330, 375, 940 ps     | met                                      | sign-off sdc, slack             |
| map, axil)                     |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Throughput at one live 64-byte | 64.0 bytes a cycle             | 64.0                                     | bench workload, sign-off goals  |
| unit per window                |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Static IR drop per rail        | at most 2.5%                   | 1.66% (11.6 mV) on the worse rail        | sign-off ir                     |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| SLVT share                     | at most 32%                    | 2.04%                                    | own SLVT check                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Starting utilization           | 46%                            | 45.96%                                   | floorplan stage                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Die area (goal)                | at most 50,000 um2             | 49,674.6 um2                             | sign-off goals                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Signal layers                  | M1 to M7                       | M2 to M7, nothing on M8 or M9            | sign-off routing                |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Manufacturability rules        | 0 violations                   | \(a) 0, (b) 0, (c) 0                     | own rule report                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Scan                           | 16 chains within 10%           | 717 to 718 flops, all shift              | own scan check                  |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| DRC, LVS                       | clean                          | 0 violations, LVS passes                 | sign-off drc, lvs               |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Size                           | about 50,000 placed instances  | 61,490 placed: 53,095 standard cells,    | ``scripts/count_instances.py``, |
|                                | (estimate)                     | 8,373 taps and end caps, 22 macros       | run R4                          |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Power (workload, typical       | none                           | 208.1 mW                                 | sign-off power                  |
| corner)                        |                                |                                          |                                 |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Coverage                       | 90% of lines and branches      | 99.5% and 97.7%                          | sign-off coverage               |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Mutants                        | 85% and 70%                    | 100% (30 of 30) and 95% (19 of 20)       | sign-off mutants                |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+
| Hand-off views                 | equal to a fresh build         | 8 of 8                                   | sign-off rebuilt                |
+--------------------------------+--------------------------------+------------------------------------------+---------------------------------+

The gcr_packer specification, section 10, gives the size by kind. These
excerpts of the sign-off report of run F7 show the verdict.

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults

10.2 Open items
---------------

These stay open, each with its reason, and none of them is a sign-off item.

* One control mutant survives (``gcr_page_assembler.sv:175``, open_row byte
  47). It changes ``dst_tdata`` only while ``dst_tvalid`` is low, which the
  interface leaves undefined, as run B2 shows and its record explains.
* In the sign-off rtl check, 266 of 36,780 compare points (the CRC state)
  rest on 20,000 random cycles, not on proof. The final netlist is proved
  against synthesis.
* 6,140 hold buffers remain (10% of the instances). The macro clock lead
  reaches about half of its 40 ps target, and the input ports and scan paths
  keep theirs (record of runs R3 to R5 and F5).
* The kit's extraction rules hold one model, so the SS and FF parasitics
  are the same, and every figure on a macro path rests on a typical-only
  view and is an estimate.
* The router's timer both writes the timing models and times the block for
  their check, so an error of that timer that both share goes unseen. The
  check's case of a fast model with the slow clock-to-output is built by
  splicing tables, because the router wrote the same fast model with both
  corners loaded.
