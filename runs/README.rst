.. ----------------------------------------------------------------------------
.. README.rst: table of layout and sign-off runs
.. ----------------------------------------------------------------------------

===============
gcr_packer runs
===============

Each run that decided something is listed in the following table, newest
last, with a record beside this file. Setup figures are at SS and hold
figures at FF. Placement figures use ideal clocks and placement
parasitics; the routed figures are the flow's own, with extracted
parasitics. Design area counts cells and macros.

=====  ==========  ==========  ================  ========  ========  ========  ========  =====  ==========  ======================
Run    RTL         Flow        Stage reached     WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)  Record
=====  ==========  ==========  ================  ========  ========  ========  ========  =====  ==========  ======================
S1     f977fe4     bf531e9     synthesis         n/a       n/a       n/a       n/a       n/a    n/a (5)     first_synthesis.rst
P1     13:45 (1)   66ba632     global placement  -61.1     -212.4    n/a       0 (2)     n/a    22,199 (6)  first_placement.rst
P2     f977fe4     66ba632     global placement  -181.8    -445.6    n/a       n/a       n/a    22,199      placed_timing.rst
B1     f977fe4     n/a         testbench         n/a       n/a       n/a       n/a       n/a    n/a (5)     mapping_bubble.rst
P3     4542717     66ba632     global placement  +44.9     0         n/a       n/a       n/a    22,511      placed_timing.rst
R1     4542717     5bf1bed     ECO, GDS          +78.3     0         +10.5     0         0      23,517      first_route.rst
F1     4542717     5bf1bed     sign-off          +91.0     0         +9.9      0         0      23,517      first_route.rst
R2     4542717     343333e     ECO, GDS          +67.3     0         +10.3     0         0      23,489      grid_and_trunks.rst
F2     4542717     343333e     sign-off          +74.8     0         +7.4      0         0      23,489      grid_and_trunks.rst
F3     4542717     343333e     sign-off, PASS    +74.8     0         +7.4      0         0      23,489      grid_and_trunks.rst
F4     4542717     326510c     make signoff      +74.8     0         +7.4      0         0      23,489      grid_and_trunks.rst
R3     4542717     (3)         ECO, GDS          +103.8    0         +7.1      n/a       n/a    n/a (4)     macro_clock_lead.rst
R4     4542717     2bff39c     ECO, GDS          +85.4     0         +7.3      0         0      23,357      macro_clock_lead.rst
R5     4542717     (3)         ECO, GDS          +92.6     0         +10.5     n/a       n/a    n/a (4)     macro_clock_lead.rst
F5     4542717     2bff39c     sign-off          +94.7     0         +5.8      0         0      23,357      macro_clock_lead.rst
F6     4542717     d92c210     make signoff      +94.7     0         +5.8      0         0      23,357      macro_clock_lead.rst
F7     4542717     fd9d546     release, PASS     +94.7     0         +5.8      0         0      23,357      release_1.0.rst
B2     4542717     n/a         testbench         n/a       n/a       n/a       n/a       n/a    n/a (5)     control_mutant.rst
E1     4542717+    23dc26e     ECO, GDS          +30.8     0         +6.9      n/a (7)   0      23,375      last_error_eco.rst
F8     4542717+    23dc26e     sign-off, PASS    +55.6     0         +5.4      n/a (7)   0      23,375      last_error_eco.rst
F9     4542717+    a99d54b     release, PASS     +55.6     0         +5.4      n/a (7)   0      23,375      release_1.1.rst
B3     4542717++   n/a         testbench         n/a       n/a       n/a       n/a       n/a    n/a (5)     drain_eco.rst
E2     4542717++   9d157f4     ECO, GDS          +82.8     0         +6.9      n/a (7)   0      23,376      drain_eco.rst
F10    4542717++   510f7ac     sign-off, PASS    +90.5     0         +5.4      n/a (7)   0      23,376      drain_eco.rst
F11    4542717++   3e74908     release, PASS     +90.5     0         +5.4      n/a (7)   0      23,376      release_1.2.rst
B4     4542717++   7fb3337     breakdown of E2   n/a       n/a       n/a       n/a       n/a    23,376      release_1.3_layout.rst
R6     4542717++   (8)         timing round      +63.6     0         +5.4      0         0      22,934      release_1.3_layout.rst
R8     4542717++   (8)         sign-off, FAIL    +120.5    0         +5.0      0         0      n/a (4)     release_1.3_layout.rst
R9     4542717++   da0507b     ECO, GDS          +113.9    0         +8.0      0         0      22,824      release_1.3_layout.rst
F12    4542717++   60a3c7e     sign-off, OPEN    +118.0    0         +7.4      0         0      22,824      release_1.3_layout.rst
F13    4542717++   ca68a1f     release, FAIL     +118.0    0         +7.4      0         0      22,824      release_1.3.rst
A1     4542717++   ca9275d     activity of F12   n/a       n/a       n/a       n/a       n/a    n/a (5)     release_1.4_layout.rst
R10    4542717+++  (9)         ECO, GDS          +112.2    0         +6.5      0         0      22,835      release_1.4_layout.rst
F14    4542717+++  (9)         sign-off, FAIL    +124.5    0         +5.2      0         0      22,835      release_1.4_layout.rst
R11    4542717+++  3b826bf     ECO, GDS          +94.9     0         +7.4      0         0      22,833      release_1.4_layout.rst
F15    4542717+++  3b826bf     sign-off, PASS    +100.8    0         +5.4      0         0      22,833      release_1.4_layout.rst
F16    4542717+++  18be31a     release, PASS     +100.8    0         +5.4      0         0      22,833      release_1.4.rst
T1     4542717+++  3b826bf     R11 at 1.2 GHz    -3.2      -4.0      +5.4      0         0      22,833      release_1.5_layout.rst
R12    4542717+++  99ae89f     ECO, GDS          +34.6     0         +8.1      0         0      22,858      release_1.5_layout.rst
F17    4542717+++  99ae89f     sign-off, FAIL    +50.2     0         +3.6      0         0      22,858      release_1.5_layout.rst
R13    4542717+++  9afa185     ECO, GDS          +34.9     0         +10.1     0         0      22,872      release_1.5_layout.rst
F18    4542717+++  9afa185     sign-off, PASS    +43.2     0         +6.5      0         0      22,872      release_1.5_layout.rst
F19    4542717+++  21933b3     release, PASS     +43.2     0         +6.5      0         0      22,872      release_1.5.rst
C1     4542717+++  391b4ec     ECO, GDS (11)     +118.0    0         +8.1      0         5      22,809      release_1.6_layout.rst
C2     4542717+++  391b4ec     ECO, GDS (11)     +115.1    0         +8.1      0         5      n/a (12)    release_1.6_layout.rst
C3     4542717+++  391b4ec     grid (11)         n/a       n/a       n/a       n/a       n/a    n/a         release_1.6_layout.rst
C4     4542717+++  391b4ec     ECO, GDS (11)     +118.4    0         +8.1      0         0      22,876      release_1.6_layout.rst
C5     4542717+++  391b4ec     ECO, GDS          +113.7    0         +10.2     0         0      22,886      release_1.6_layout.rst
F20    4542717+++  391b4ec     sign-off, FAIL    +13.7     0         +8.1      0         0      22,886      release_1.6_layout.rst
C6     4542717+++  cb95f68     ECO, GDS          +122.2    0         +10.1     0         0      22,871      release_1.6_layout.rst
F21    4542717+++  cb95f68     sign-off, PASS    +128.9    0         +9.0      0         0      22,871      release_1.6_layout.rst
F22    4542717+++  cb95f68     sign-off, PASS    +128.9    0         +9.0      0         0      22,871      release_1.6_layout.rst
C7     4542717+++  cb95f68     ECO, GDS (13)     +112.3    0         +10.1     0         7      22,886      release_1.6_layout.rst
F23    4542717+++  f70ddb3     release, PASS     +128.9    0         +9.0      0         0      22,871      release_1.6.rst
E3     (14)        (15)        ECO, GDS          +122.2    0         +10.1     n/a (7)   0      22,871      release_1.7_eco.rst
E4     (14)        (15)        ECO, GDS          +122.2    0         +10.1     n/a (16)  0      22,871      release_1.7_eco.rst
E5     (14)        (15)        sign-off, FAIL    n/a       n/a       n/a       n/a (16)  0      22,871      release_1.7_eco.rst
E6     (14)        (15)        sign-off, FAIL    n/a       n/a       n/a       n/a (16)  0      22,871      release_1.7_eco.rst
E7     (14)        c8b1578     ECO, GDS          +122.2    0         +10.1     n/a (16)  0      22,871      release_1.7_eco.rst
F24    c788992     4a1f264     sign-off, PASS    +129.1    0         +9.0      n/a (16)  0      22,871      release_1.7_eco.rst
F25    c788992     4a1f264     release (17)      +129.1    0         +9.0      n/a (16)  0      22,871      release_1.7.rst
W1     2ab647d     (18)        ECO, GDS          +78.2     0         +10.1     0         0      22,895      release_1.8_layout.rst
T2     2ab647d     (18)        timing, FAIL      +76.5     0         +8.9      0         0      22,895      release_1.8_layout.rst
W2     2ab647d     cd5a768     ECO, GDS          +93.2     0         +10.0     0         0      22,893      release_1.8_layout.rst
T3     2ab647d     cd5a768     timing, PASS      +88.8     0         +9.0      0         0      22,893      release_1.8_layout.rst
W3     2ab647d     (19)        routing, FAIL     n/a       n/a       n/a       n/a       n/a    n/a         release_1.8_layout.rst
F26    2ab647d     562400e     sign-off, PASS    +88.8     0         +9.0      0         0      22,893      release_1.8_layout.rst
F27    2ab647d     f66d889     release (20)      +88.8     0         +9.0      0         0      22,893      release_1.8.rst
B5     424069b     n/a         testbench         n/a       n/a       n/a       n/a       n/a    n/a (5)     guarded_clear.rst
W4     424069b+    (21)        ECO, GDS          +121.6    0         +10.1     0         0      22,884      guarded_clear.rst
G1     424069b     (22)        ECO, GDS          n/a (23)  n/a       n/a       n/a (16)  0      22,871      guarded_clear.rst
T4     424069b     (22)        timing, PASS      +75.5     0         +9.0      n/a (16)  0      22,871      guarded_clear.rst
G2     424069b     (22)        ECO, GDS          n/a (23)  n/a       n/a       n/a (16)  0      22,871      guarded_clear.rst
T5     424069b     (22)        timing, PASS      +128.4    0         +9.0      n/a (16)  0      22,871      guarded_clear.rst
G3     424069b     (22)        ECO, GDS          n/a (23)  n/a       n/a       n/a (16)  0      22,893      guarded_clear.rst
G4     424069b     (22)        ECO, GDS          n/a (23)  n/a       n/a       n/a (16)  0      22,893      guarded_clear.rst
F28    424069b     (22)        sign-off, FAIL    n/a (24)  n/a       n/a       n/a (16)  0      22,871      guarded_clear.rst
F29    424069b     eae0825     sign-off, FAIL    n/a (24)  n/a       n/a       n/a (16)  0      22,871      guarded_clear.rst
G5     424069b     50730c8     ECO, GDS          +122.2    0         +10.1     n/a (16)  0      22,871      guarded_clear.rst
G6     424069b     eae0825     ECO, GDS          +93.2     0         +10.0     n/a (16)  0      22,893      guarded_clear.rst
F30    424069b     eae0825     sign-off (25)     n/a       n/a       n/a       n/a (16)  n/a    22,893      guarded_clear.rst
F31    424069b     eae0825     sign-off, PASS    +88.8     0         +9.0      n/a (16)  0      22,893      guarded_clear.rst
F32    424069b     50730c8     sign-off, PASS    +128.6    0         +9.0      n/a (16)  0      22,871      guarded_clear.rst
T6     4542717     eae0825     timing, PASS      +94.7     0         +5.8      0         0      23,357      guarded_clear.rst
T7     4542717+    eae0825     timing, PASS      +55.6     0         +5.4      n/a (7)   0      23,375      guarded_clear.rst
T8     4542717++   eae0825     timing, PASS      +90.5     0         +5.4      n/a (7)   0      23,376      guarded_clear.rst
T9     4542717+++  eae0825     timing, PASS      +100.8    0         +5.4      0         0      22,833      guarded_clear.rst
T10    4542717+++  eae0825     timing, PASS      +43.2     0         +6.5      0         0      22,872      guarded_clear.rst
T11    4542717+++  eae0825     timing, PASS      +128.9    0         +9.0      0         0      22,871      guarded_clear.rst
T12    c788992     eae0825     timing, PASS      +129.1    0         +9.0      n/a (16)  0      22,871      guarded_clear.rst
T13    2ab647d     eae0825     timing, PASS      +88.8     0         +9.0      0         0      22,893      guarded_clear.rst
F33    c788992     cb783ad     sign-off, PASS    +129.1    0         +9.0      n/a (16)  0      22,871      guarded_clear.rst
F34    2ab647d     cb783ad     sign-off, PASS    +88.8     0         +9.0      0         0      22,893      guarded_clear.rst
F35    4542717+++  cb783ad     sign-off, PASS    +128.9    0         +9.0      0         0      22,871      guarded_clear.rst
F36    4542717+++  cb783ad     sign-off, PASS    +100.8    0         +5.4      0         0      22,833      guarded_clear.rst
F37    4542717+++  cb783ad     sign-off, PASS    +43.2     0         +6.5      0         0      22,872      guarded_clear.rst
F38    4542717++   cb783ad     sign-off (25)     n/a       n/a       n/a       n/a (7)   n/a    23,376      guarded_clear.rst
F39    4542717++   cb783ad     sign-off, PASS    +90.5     0         +5.4      n/a (7)   0      23,376      guarded_clear.rst
F40    4542717+    cb783ad     sign-off, PASS    +55.6     0         +5.4      n/a (7)   0      23,375      guarded_clear.rst
F41    4542717     cb783ad     sign-off, PASS    +94.7     0         +5.8      0         0      23,357      guarded_clear.rst
=====  ==========  ==========  ================  ========  ========  ========  ========  =====  ==========  ======================

Runs F1 to F11 give the sign-off command's figures, with extracted
parasitics and the slack at SS and FF over both modes. The RTL ``4542717+``
is that commit with the LAST_ERROR patch of release 1.1, and E1 is the
functional ECO on the routed database of R4. The RTL ``4542717++`` adds the
drain priority patch of release 1.2, and E2 is the functional ECO on the
routed database of E1. B3 ran the testbench of that patch on the RTL of
releases 1.1 and 1.2. Runs R6 to R9 lay out the same function anew as
release 1.3, and B4 is the hold and power breakdown of E2 that they start
from. Their "ECO, GDS" is the layout's own timing round. A1 measures the
workload activity of the RTL of releases 1.2 and 1.3 with F12's power
table. The RTL ``4542717+++`` adds the clock gating patch of release 1.4,
and R10 and R11 lay it out on the recovery level. T1 is sign-off's timing
of R11 at the 1.2 GHz grade's clocks (10), and R12 and R13 lay the same
RTL out at 1.2 GHz on the grade's level. C1 to C6 lay out the same RTL
again in the compact outline of release 1.6, on the compact level. The RTL
``2ab647d`` is release 1.7's with ``eco/wide_sram.patch``, and W1 to W3 lay
it out with 256x128 macros on the wide_sram level.

(1) The RTL of 13:45, before its first commit, with the flow of commit
``66ba632`` less electrical repair. (2) A trial global route outside the
flow. (3) Trial clock-tree scripts that were not committed, on the flow of
commit ``c24ca4e``. R3's figures come from ``flow/hold_report.tcl`` on its
routed database. (4) The databases of R3 and R5 were not kept, and their
areas were not written down. (5) No layout. (6) P1's record gives no area.
The figure equals P2's and could not be checked again. (7) The ECO's
incremental global routes print no overflow figure. Its detailed route
ended with 0 violations. (8) The working tree of the flow before commit ``7fb3337``,
whose settings section 3 of the record gives. R8's sign-off figures are in
its record; its layout was not kept, so its area is not given. (9) The
working tree of commit ``3b826bf`` before the gates of mirrored macros were
placed on the pin's side. F14 failed only on the pending power row, which
no longer failed, and on the recorded power. F15 ran with that row
removed. (10) Sign-off's timing alone (``--only timing``) on R11's
database with the grade's configuration. F17 failed only on the
uncommitted views and the missing row of ``runs/signoff.csv``, and its
timing read a functional SDC whose scan budget was corrected in the work
tree after commit ``99ae89f``. (11) The working tree before commit
``391b4ec``, with the outlines and spare sets that section 1 of the
record gives. F20 failed only on the missing row of ``runs/signoff.csv``.
C6 and F21 ran with the files of commits ``f9f55f4`` and ``cb95f68`` before
they were committed. (12) C2's area was not written down before a later run
replaced its database. (13) The core of 172.80 um with a trial grid stage
that was not committed. (14) Release 1.6's RTL with the fourth patch,
``eco/error_clear.patch``, whose RTL part is that of commit ``2546b05``;
its model and testbench parts were committed in ``c788992``. (15) The work
tree before commit ``2546b05``; E5 and E6 ran sign-off's frozen,
equivalence and rtl checks alone. (16) The change's nets are routed in a
session of their own among held wiring, whose global route prints no
overflow figure. (17) All seven levels ended SIGNOFF PASS under the
release bars; release 1.7's own checks and the view comparisons were still
running when the run's session ended, and passed later in a clone of the
same commit on the run's build folder (``runs/release_1.7.rst``). The
figures are those of F24, which judged the same layout. (18) The work tree
of commit ``cd5a768`` with release 1.4's repair aim (78 ps) and release
1.6's port hold aim (16 ps). T2 and T3 are sign-off's timing alone
(``--only timing``) on W1 and W2. (19) W2's flow with the east column of the
array turned north to south, a trial that was not committed. (20) The
release run of all eight levels from a clean clone, with release 1.8 judged
first and passing with its own checks, and releases 1.0 to 1.6 passing
after it; release 1.7 passed its sign-off, and its own checks and the
three older view comparisons had not ended at landing (``runs/release_1.8.rst``). The figures are release
1.8's.

(21) Release 1.8's flow with the guard patch added to the wide_sram level,
a trial that was dropped for its clock skew. (22) The work trees before
commits ``5ce6a5f`` (G1 to G4, T4, T5 and F28) and ``eae0825`` (the tap
change of F29). The RTL ``424069b`` is releases 1.7 and 1.8 with
``eco/clear_guard.patch``, whose RTL part is that commit's. (23) Each ECO
layout's own timing report was overwritten by the next run of its level.
(24) Stopped once it had failed: F28 on equivalence and crossings, F29 on
the frozen layers V6 and M7. (25) Killed by the machine's memory limit at
215 s, beside three other runs. T6 to T13 ran sign-off's timing, crossings
and rebuilt views alone with ``--record`` on the layouts of releases 1.0 to
1.8 under the shift SDC that times ``scan_en``, with the configuration of
commit ``eae0825`` and the layouts that rebuilt byte for byte, and
``cb783ad`` committed their record. F33 to F37 are whole sign-off runs of
releases 1.7, 1.8, 1.6, 1.4 and 1.5 on the files of commit ``cb783ad``,
each judged against the record that T6 to T13 wrote, and F38 is release
1.2's, which the memory limit killed beside the landing checks; F39 ran it
again alone, and F40 and F41 judged releases 1.1 and 1.0 on the same
files.

Areas are the flow's ``report_design_area`` at the stage reached, and a
sign-off run has the area of the layout that it judged. R2's area was
measured again on a rebuild of commit ``343333e``, whose layout gave R2's
slacks (+67.3 ps setup at SS, +10.3 ps hold at FF).
