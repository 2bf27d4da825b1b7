.. -----------------------------------------------------------------------------
.. integration.rst: what the chip top provides and may assume
.. -----------------------------------------------------------------------------

=============================
gcr_packer integration notes
=============================

``gcr_packer`` is a hard block of 252.72 x 196.56 um with 22 fakeram macros,
routed on M1 to M7 with its supply mesh on M8 and M9. It is placed unmirrored
and unrotated, with its origin on the chip's 0.256 um grid, so that its
reserved tracks line up with the chip's. These notes describe release 1.4,
a new layout (run R11) of release 1.2's function with clock gates on the
22 macros and on the pending segment copy, and its own clock tree, scan
chain order and hold repair (gcr_packer specification, sections 7 and 15).
It takes release 1.2's place in the chip top with no change there: the
pins, pin order, outline, supply pins and LEF pins are release 1.2's, which
are release 1.0's. Release 1.3, the same layout plan without the clock
gates, was never signed off, and release 1.4 replaces it. Release 1.2 was
the functional ECO of run E2 that bounds the destination's wait after
back-pressure (section 13), on release 1.1, the ECO that added the
LAST_ERROR register. The figures below come from R11 and its sign-off run
F15 unless a line says otherwise. Section 9 gives what the 1.2 GHz grade
changes, section 10 what release 1.6, the compact outline with spare
cells, changes, section 11 what release 1.7, its metal-only change,
changes, and section 12 what release 1.8, release 1.7's function with
256x128 macros in release 1.4's slot, changes.
Figures on macro paths rest on the macros' typical views and are estimates.

1 Clocks
========

The top provides two clocks at the block's pins, which the following table
lists with the block's own insertion delay. The insertion delay is the mean
clock arrival at the block's registers (macros left out), measured from the
pin on the routed layout with its extracted parasitics.

============  ==========  ===============================  ==============  ==============
Clock         Period      Source                           Insertion, SS   Insertion, FF
============  ==========  ===============================  ==============  ==============
``clk``       0.937 ns    core clock                       250.5 ps        152.7 ps
``reg_clk``   1.874 ns    ``clk`` divided by 2             249.3 ps        142.1 ps
============  ==========  ===============================  ==============  ==============

``reg_clk`` must come from the chip's divider of ``clk`` with every rising
edge aligned to a rising edge of ``clk``, because paths between the two
clocks are timed as synchronous. The block balances its two trees against
each other, so the top delivers both clocks to the pins with the same
latency. The top balances its own registers that talk to the block against
these insertion delays. In the shift mode both clocks run at 5.0 ns.

The block's macro clock pins hang on a branch of their own from the ``clk``
pin and arrive 38 to 52 ps at SS (17 to 33 ps at FF) ahead of the flops that
launch into them (gcr_packer specification, section 7.2). This is inside the
block and needs nothing from the top, but the top sees a larger load on the
``clk`` pin: one more buffer input beside it.

2 Resets
========

``rst_n`` (``clk`` domain) and ``reg_rst_n`` (``reg_clk`` domain) are active
low and asynchronous at the pins. Each enters a two-flop synchronizer in its
own domain, so assertion and release need no timing relation to the clocks.
The wire from each pin to its synchronizer is bounded by one ``clk`` period.

=================  ======================  ===================================================
Reset              Minimum low             Clears on its own
=================  ======================  ===================================================
``rst_n``          8 ``clk`` cycles        the whole core: planner, length ring, pages, queue,
                                           segments, pending commands, counters and OPEN_PAGE
``reg_rst_n``      4 ``reg_clk`` cycles    the register domain and any AXI4-Lite response in
                                           progress; the active segment goes on
=================  ======================  ===================================================

The gcr_packer interface, section 8, gives the edges at which the ports close
and reopen, and the case of both resets.

3 Port budgets
==============

Each interface's budget is the input or output delay taken outside the
block. It counts from the block's insertion delay of the port's clock
(section 1), so the top's clock latency to the block's pin and the block's
tree cancel. Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 5 fF. The hold budget of every port is 0 at the
same reference.

===============  ===========  ========  ======================================
Interface        Clock        Budget    Ports
===============  ===========  ========  ======================================
``src_``         ``clk``      470 ps    source stream, ``src_tready`` out
``dst_``         ``clk``      420 ps    destination stream, ``dst_tready`` in
``len_``         ``clk``      330 ps    length load
``map_``         ``clk``      375 ps    mapping updates
``axil_``        ``reg_clk``  940 ps    AXI4-Lite register port
``scan_``        ``clk``      2.5 ns    shift mode only
===============  ===========  ========  ======================================

The hand-off SDC of each mode (section 8) writes these budgets as numbers,
with the insertion delay of the corner chosen by the variable ``corner``
(SS or FF) that the reader sets before reading the file. The block's own
sign-off times the ports from one register near the mean, with that
register's derated early or late arrival, which lies up to 23 ps at SS and
12 ps at FF from the mean. The hand-off budgets are therefore looser than
the block's own check by up to that amount.

A chip router that reads the abstract may rate the reserved M7 tracks as
full. OpenROAD's global router did so in a trial over the abstract, while a
wire laid on every reserved track passed its detailed router's DRC against
the abstract without a violation. Route guides may then be needed to use
those tracks.

4 Scan
======

The block has 16 scan chains of 719 and 720 flops each, ordered by clock
leaf after the clock tree, so that neighbours in shift share a leaf buffer
where they can. The order and the chain lengths differ from every earlier
release (scan test patterns must be generated again for each release),
while the chains' ports are unchanged. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The
flops are ASAP7 ``SDFH`` cells, whose only output is ``QN``, so every chain
inverts between neighbours. Two lockup latches sit where a chain passes from
``reg_clk`` flops to ``clk`` flops. ``scan_en`` = 1 selects shift and opens
every clock gate. What ``scan_mode`` does at the reset pins is given in the
gcr_packer interface, section 2.2. Both are 0 in functional operation. In the
shift mode both clocks run at 5.0 ns with aligned edges, and every scan port
has a budget of 2.5 ns, ``scan_en`` included. The hand-off shift SDC of every
release leaves ``scan_en`` free and holds only ``scan_mode`` at 1, so the top
times its own driver into the pin.

5 Power
=======

The block's supply pins are its M9 stripes, 1.6 um wide and running north to
south over the whole core. ``VDD`` and ``VSS`` alternate every 10.24 um, so
each net has a stripe every 20.48 um (12 of each). The top's grid joins them
from M9 straps or bumps that overlap the stripes, or from a top-level M9 mesh
laid on the same pitch. The block's own static drop at the typical corner
(0.7 V), fed over its M9 pins, is 1.48% (10.4 mV) on the worse rail in
sign-off run F15. The drops of the block and the top add, so the top's grid
to the block's pins may drop at most the remaining 1.02% (7.1 mV) of the
2.5% budget of each rail. The analysis takes 5 mW for each 256x64 macro and
3 mW for each 128x64, and the block draws 192.5 mW in the workload run at
the typical corner (release 1.2: 208 mW).

6 Keep-out and reserved tracks
==============================

The 30 x 30 um square at the north-east corner (x from 222.72 to 252.72 um,
y from 166.56 to 196.56 um) holds no cell, pin or metal on M1 to M5, and the
chip may route the fuse there on those layers. No pin lies within 30 um of
that corner on the north or east edge.

One track in four on M6 and M7 is left empty for the chip's own routing:
track k, counted from the die origin at the layer's 0.064 um pitch from
0.016 um, when k mod 4 equals 3. The reserved M6 tracks run east to west at
y = 0.208 + 0.256 n um, and the reserved M7 tracks north to south at
x = 0.208 + 0.256 n um. The power via stacks, the pins and the block's wires
keep clear of them, and the LEF abstract leaves them open.

7 Memories
==========

The 22 macros are the kit's ``fakeram_256x64`` (20) and ``fakeram7_128x64``
(2). Only typical views exist, so the block's SDC derates the macros' cell
delays by +40% late and -25% early at every corner (gcr_packer specification,
section 5), and every timing figure on a macro path is an estimate. The kit
has no layout for them, so they are empty cells in the block's GDS, with the
names ``fakeram_256x64`` and ``fakeram7_128x64``. The top replaces them with
the memories' layouts before its own DRC and LVS. Their pins are on M4 at
the macros' left edges, and their supplies join the block's M5 straps.

8 Formats and views
===================

The page header is given in the gcr_packer interface, section 5.2, and the
page format and numbering in sections 5.1 and 5.3. The mapping update is
given in section 6. The pin order is in section 2.3.

The views below are built from release 1.4's layout by ``make handoff``
into ``build/handoff/``. The LEF abstract, the pin order, the SDC files and
the Liberty models are also committed in ``views/``, and the sign-off run
proves the committed copies equal to a fresh build. Against release 1.0,
the LEF pins and the pin order are the same, the SDC files differ only in
the insertion delays (``clk`` 4.8 ps later at SS and 2.4 ps at FF,
``reg_clk`` 11.2 ps later at SS and 7.5 ps at FF), and the LEF obstructions
and the Liberty models follow the new wiring and timing. The models' input
capacitances follow the port buffers, 496 of which are now delay cells.
``make check-release-views`` compares release 1.4's views with release
1.0's.

================================  ==========================================
File                              Contents
================================  ==========================================
``gcr_packer.gds``                layout, macros as empty cells
``gcr_packer.lef``                abstract: size, pins, M9 supply pins,
                                  obstructions from the routed metal with
                                  the keep-out and reserved tracks open
``gcr_packer_func_SS.lib``,       timing models of the routed block, func
``gcr_packer_func_FF.lib``        mode, SS (0.63 V, 100 C) and FF
                                  (0.77 V, 0 C)
``gcr_packer_shift_SS.lib``,      timing models, shift mode
``gcr_packer_shift_FF.lib``
``gcr_packer.v``                  netlist without tap, fill and decap cells
``gcr_packer_SS.spef``,           parasitics of the routed block
``gcr_packer_FF.spef``
``gcr_packer_func.sdc``,          constraints of each mode as numbers, with
``gcr_packer_shift.sdc``          the insertion delay of each corner
``gcr_packer_pins.csv``           every pin with direction, interface, edge,
                                  layer, position and width, in the order
                                  of the interface's section 2.3
================================  ==========================================

The kit's extraction rules hold one model, so the SS and FF parasitics are
the same file. The timing models were written one corner a session and
without driving cells on the inputs. Their setup and hold arcs include the
block's derates, but their clock-to-output and clock-tree arcs do not, so the
top must apply the same cell and net derates (5%) to the model's instance.
``make check-timing-model`` times the models in a wrapper that does so and
compares the worst setup and hold slack of every port with the block's own
port paths at both corners, within 2 ps.

9 The 1.2 GHz grade
===================

Release 1.5 is the block at the chip's 1.2 GHz grade (gcr_packer
specification, section 16). It has release 1.4's function, ports, pins, pin
order, outline, supply pins, keep-out, reserved tracks and port budgets, so
it drops into release 1.4's place in the chip top. The top changes only its
clocks and the block's timing views for the grade:

* ``clk`` at 0.833 ns and ``reg_clk`` at 1.666 ns from the chip's divider,
  with every rising edge aligned as in section 1, and the top's registers
  that talk to the block balanced against the grade's insertion delays.
* The Liberty models and SDC files of ``views/1200mhz/`` (built by
  ``make LEVEL=1200mhz handoff`` into ``build/handoff_1200mhz/``) in place of
  those of ``views/``. Their file names are the same. The functional SDC
  differs from release 1.4's only in the clock periods, the scan ports'
  half-period budget (416.5 ps), the reset bound of one core period and the
  insertion delays, which ``make check-grade-views`` holds.

The block's GDS, netlist and parasitics come from the grade's own layout
(run R13) and are taken as a set with those views. Their LEF pins, pin
order and outline equal release 1.4's, and only the LEF obstructions
follow the new wiring. The following table gives the grade's insertion
delays, measured as in section 1.

============  ==========  ==============  ==============
Clock         Period      Insertion, SS   Insertion, FF
============  ==========  ==============  ==============
``clk``       0.833 ns    244.2 ps        147.7 ps
``reg_clk``   1.666 ns    251.1 ps        143.3 ps
============  ==========  ==============  ==============

For the top's power analysis the grade's macros take 5.625 mW for each
256x64 macro and 3.375 mW for each 128x64 macro. The block draws 216.4 mW
in the workload run at the typical corner, and its own static drop is
1.67% (11.7 mV) on the worse rail in sign-off run F18, which leaves the
top's grid 0.83% (5.8 mV) of each rail's 2.5%. Hold inside the block has
+6.5 ps at FF, which the top's flat timing, if it runs one, reads a few
picoseconds worse than the block alone.

10 The compact outline
======================

Release 1.6 is the block laid out anew for the chip top's smaller slot
(gcr_packer specification, section 17). Its function, ports, clocks, modes,
port budgets and register map are release 1.4's, and its pins keep release
1.4's edges and order, so the top reconnects the same nets in the same
order. The top changes the following:

* The outline. The die is 231.12 x 179.28 um (41,435 um2) in place of
  252.72 x 196.56 um, placed unmirrored with its origin at the south-west
  corner. The fuse keep-out stays at the north-east corner, 30 x 30 um, now
  from (201.12, 149.28) to (231.12, 179.28), with the same blockages.
* The pin places. Every pin keeps its edge, layer pair and place in the
  order, but the places are new: the stream pins span 2.16 to 147.12 um on
  the west and east edges, 0.25 um a pin, and the north and south fields
  follow the new table, array and queue places. ``views/compact/
  gcr_packer_pins.csv`` gives every pin's edge, layer and centre.
* The views. ``views/compact/`` holds the LEF, pin table, SDC files and
  Liberty models of release 1.6 (built by ``make LEVEL=compact handoff`` into
  ``build/handoff_compact/`` with the GDS, netlist and parasitics), with the
  same file names as ``views/``. The M9 supply stripes keep the pitch of
  section 5 over the new core, and the reserved tracks keep the phase of
  section 6, counted from the new die origin.
* The insertion delays, in the following table, measured as in section 1.

============  ==========  ==============  ==============
Clock         Period      Insertion, SS   Insertion, FF
============  ==========  ==============  ==============
``clk``       0.937 ns    248.8 ps        149.8 ps
``reg_clk``   1.874 ns    255.7 ps        145.5 ps
============  ==========  ==============  ==============

The block draws 192.7 mW in the workload run at the typical corner, and its
own static drop is 1.52% (10.6 mV) on the worse rail in sign-off run F21,
which leaves the top's grid 0.98% (6.9 mV) of each rail's 2.5%. Hold at the
input ports has +10.1 ps at FF in the block alone, and +9.0 ps is the
block's worst.

10.1 Spare cells
----------------

The layout carries 70 clusters of spare cells for metal-only changes, one
of each kind in a row: INVx2, BUFx2, NAND2x1, NOR2x1, AO21x1 (AND-OR),
AO22x1 (a two-input mux with the inverter on its select, since the kit has
no mux), DFFASRHQNx1 (a flop with set and reset), and one TIELOx1 and one
TIEHIx1. Every point of the core outside the keep-out lies within 25 um of
a cell of each kind. ``make LEVEL=compact spare-report`` writes the list of
clusters, cells and places from the routed layout.

Every spare input is on its cluster's low tie net, except the flop's set
pin on the high tie net and its clock pin on ``clk``, so the spare flops are
held in reset and clocked and balanced by the tree like every other flop.
Outputs are open. The spares and their tie nets are fixed and marked
don't-touch. A metal-only change uses them as follows:

* It disconnects the inputs that it needs from the tie net and wires them,
  and wires the output. The tie cells stay for the inputs left tied.
* A flop taken into use for a register of the design ties its reset and set
  pins high and takes its unit's synchronous reset in D through the
  cluster's NOR or AND-OR, since the design resets synchronously. Its clock
  pin is already on the tree.
* The spare flops are not on the scan chains, so a register moved onto one
  is not scan-tested unless the change also stitches it.
* The change's scripts must leave every other cell named ``spare_`` in
  place, because a step that removes cells without loads would take them.

11 Release 1.7, metal-only change
=================================

Release 1.7 is release 1.6 with a clearable VALID in LAST_ERROR and the
revision 0x02 in bits 7:0 of ID (gcr_packer specification, section 18).
It is made in metal alone with release 1.6's spare cells, so every cell
keeps release 1.6's master and place.

Firmware reads ID to tell the releases apart: 0x47435201 for releases 1.1
to 1.6 and 0x47435202 from release 1.7, which has the clearable VALID.
Writing 1 to bit 31 of LAST_ERROR with byte lane 3 enabled clears VALID one
``clk`` cycle after the write takes effect. Software that handled one error
clears VALID and polls for the next, in place of comparing SLOT and the
error counters. In releases 1.7.1 and 1.8.1 (section 13) the clear acts only
when no error has been counted since the AR of software's last read of
LAST_ERROR, so a poll after the clear reads VALID 1 with the newest error's
fields whenever one has been counted since that read. On releases before
1.7 the write is ignored, as a write to a read-only register.

The chip top keeps the following:

* The LEF. ``views/error_clear/gcr_packer.lef`` is release 1.6's file. The
  change's wiring stays out of the fuse keep-out and off the reserved
  tracks (section 6), the only places where the top routes over the block,
  and the new layout's own abstract has release 1.6's outline and pins.
* The pins, pin order, supply pins, outline and the base layers (every
  cell, tap, filler and decap in its place).
* The masks of M7 to M9 and of the vias V6 to V8. The change reroutes 49
  nets on M2 to M6, so the masks of M1 (via pads at cell pins), M2 to M6
  and V1 to V5 change.

The top takes the new GDS, netlist, parasitics, SDC files and Liberty
models from ``views/error_clear/`` and ``build/handoff_error_clear/``
(``make LEVEL=error_clear handoff``). The ``reg_clk`` leaf that reaches the
new register gains a sink, so the ``reg_clk`` insertion delays rise to
259.6 ps at SS and 148.0 ps at FF, and the ``clk`` figures stay release
1.6's. The top must take the new SDC files, whose port budgets use these
values.


12 Release 1.8, 256x128 macros
==============================

Release 1.8 is release 1.7's function, register map and ID (0x47435202) with
the length table and the packing buffer held in the kit's
``fakeram_256x128`` (gcr_packer specification, section 19). Firmware sees
nothing new: every register, field, reset value and the page-header format
are release 1.7's.

The block drops into release 1.4's slot. It keeps release 1.4's outline
(die 252.72 x 196.56 um), pins, pin shapes, pin order and supply pins, so
its LEF has release 1.4's outline and pins, and the fuse keep-out and the
reserved tracks are as in section 6. Everything inside the block is new,
and the top takes the GDS, LEF, netlist, parasitics, SDC files and Liberty
models from ``views/wide_sram/`` and ``build/handoff_wide_sram/`` (``make
LEVEL=wide_sram handoff``).

The following table gives the macros that the chip's memory test and its
DRC and LVS must know.

===================  =====  ===========================  ====================================
Macro                Count  Instances                    Use
===================  =====  ===========================  ====================================
``fakeram_256x128``  8      ``u_assembler.gen_pair[k]``  packing buffer, pair k of page A
                            ``.u_buffer_a`` and          and page B (bytes 16k to 16k + 15)
                            ``.u_buffer_b.u_macro``
``fakeram_256x128``  2      ``u_planner.g_table[m]``     length table, windows w with
                            ``.u_table.u_macro``         w[0] = m at row w[8:1]
``fakeram7_128x64``  2      ``u_queue.g_bank[n]``        mapping-update queue, as before
                            ``.u_entries.u_macro``
===================  =====  ===========================  ====================================

The 256x128 has only a typical view, and the block's SDC derates it as
section 7 gives for the 256x64. It is an empty cell in the block's GDS,
named ``fakeram_256x128``, which the top replaces with the memory's layout.
Its pins are on M4 at its left edge, like the 256x64's.

The level's own clock tree gives ``clk`` insertion delays of 245.5 ps at SS
and 145.9 ps at FF and ``reg_clk`` delays of 241.8 ps and 137.7 ps, against
release 1.4's 250.5, 152.7, 249.3 and 142.1 ps. The top must take the new
SDC files and timing models, whose port budgets use these values.


13 Releases 1.7.1 and 1.8.1, guarded clear
==========================================

Releases 1.7.1 and 1.8.1 are releases 1.7 and 1.8 with the guard of the
LAST_ERROR clear (gcr_packer specification, section 20), and they take
their places in the chip top. The register map, ID (0x47435202) and every
other function are unchanged. Each is made in metal alone on the release
that it mends, with four spare flops and their gates, so the chip top keeps
the following:

* The LEF and pin table (``views/clear_guard/`` holds release 1.6's, and
  ``views/wide_guard/`` release 1.8's). The changes' wiring stays out of the
  fuse keep-out and off the reserved tracks.
* The pins, pin order, supply pins, outline and base layers of release 1.7
  or 1.8.
* The masks of M7 to M9 and of the vias V6 to V8. Release 1.7.1 reroutes 43
  nets and release 1.8.1 69 nets on M2 to M6, so the masks of M1, M2 to M6
  and V1 to V5 change.

The top takes the new GDS, netlist, parasitics, SDC files and Liberty
models from ``views/clear_guard/`` or ``views/wide_guard/`` and the level's
hand-off folder (``make LEVEL=clear_guard handoff`` or ``make
LEVEL=wide_guard handoff``). The following table gives the insertion delays
that their SDC files use (ps), which differ from the mended release's only
in the ``reg_clk`` leaf that gains ``read_request``.

=========  =========  =========  ===========  ===========
Release    clk SS     clk FF     reg_clk SS   reg_clk FF
=========  =========  =========  ===========  ===========
1.7.1      248.8      149.8      260.3        148.3
1.8.1      245.5      145.9      242.0        137.7
=========  =========  =========  ===========  ===========

The chains grow by the four flops (section 4 gives the chain rules), so
scan patterns must be generated again for each.

