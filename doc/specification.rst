.. -----------------------------------------------------------------------------
.. specification.rst: design of the gcr_packer block
.. -----------------------------------------------------------------------------

==========================
gcr_packer specification
==========================

1 Function and data flow
========================

``gcr_packer`` is the garbage-collection relocation packer of the SSD
controller. It moves the live compressed units of a victim zone segment into
new 16 KiB flash pages, at 64 bytes a cycle on a 1.067 GHz core clock (1.2 GHz
in the faster grade of section 16, and in a compact outline with spare cells
in section 17). What is
seen at the ports, the page and update formats and the registers are given in
the gcr_packer interface, and this document describes how the block is built.

Firmware loads each segment's 4,096 unit lengths into the length table and
starts the segment through the registers. The slot planner reads one window of
8 lengths a cycle, skips dead slots and gives every live unit a destination
page and byte offset. The units arrive on the source stream in slot order,
each on a fresh beat. The CRC-32 checker checks every beat, and the byte
aligner rotates it to its destination offset and merges it into the page that
is filling. The page assembler closes a page when its payload is full or a
FLUSH reaches it, writes the 16-byte header, and sends the page as 256 beats
while the other page fills. Every live unit gives one mapping update through
the mapping-update queue.

The flow of data runs from west to east across the block, from the source
pins through the CRC checker and the rotate network to the packing buffer and
the destination pins.

2 Units and pipeline
====================

2.1 Modules
-----------

The RTL has one module per file. The units and their modules are listed in
the following table.

==========================  ========================  ========================================
Unit                        Module                    Contents
==========================  ========================  ========================================
slot planner                ``gcr_slot_planner``      input buffer, length ring (4 macros),
                                                      window read, prefix sums, page-end
                                                      loop, split select, flush marker,
                                                      descriptor FIFO
byte aligner                ``gcr_byte_aligner``      beat tracking, two-stage rotate, page
                                                      shift, per-lane merge masks
CRC-32 checker              ``gcr_crc_checker``       pipelined 512-bit CRC update, partial
                                                      last beat, residue compare
page assembler              ``gcr_page_assembler``    open-row flops, page buffer (16
                                                      macros), row 0 flops, header, close,
                                                      drain and output skid buffer
mapping-update queue        ``gcr_map_queue``         256 entries in 2 macros, flop prefetch,
                                                      verdict merge, reservation
registers                   ``gcr_registers``         AXI4-Lite slave, register file,
                                                      command toggles, status
top                         ``gcr_packer``            wiring, reset synchronizers, command
                                                      detection, pending segment
==========================  ========================  ========================================

Every macro, clock gate and synchronizer stands behind a wrapper
(``gcr_sram_256x64``, ``gcr_sram_128x64``, ``gcr_clock_gate``,
``gcr_reset_sync``). The clock gate is a scan-enabled ICG.

2.2 Slot planner
----------------

The length table holds the lengths as a ring of 512 windows, one window to a
row of one macro pair. Window w lies in row w/2 of pair w mod 2, with slots 0
to 3 in the pair's first macro and slots 4 to 7 in its second. The loader
writes one pair while the planner reads the other. Load and plan pointers are
10 bits wide (9 bits and a wrap bit), so the planner never reads a window that
is not loaded and the loader never overwrites one that is not read.

Length transfers enter a two-window buffer in front of the ring, and
``len_ready`` is the registered not-full flag of that buffer. The buffer
writes one window a cycle into the ring while the ring has room. When the
buffer and the planner want one pair in a cycle the planner wins and the
window waits in the buffer (gcr_packer interface, section 10). After one such
cycle the pointers sit an odd distance apart and stop meeting.

From the window read, the planner forms the live mask, the planned lengths
L_i, the prefix sums p_i (p_0 = 0) and the window total T, and registers
them. It also checks each live length against the unit size of the segment
that the window belongs to. The check is made here and not at load, because a
segment's lengths can be loaded before its START gives the unit size.

The page-end loop closes in one cycle. The register E holds the bytes left in
the open page (1 to 16,368, where 16,368 means the page is empty). Both E and
E + 16,368 are compared with T in the same cycle:

* T < E. The window stays in the page, and E becomes E - T.
* E <= T < E + 16,368. The window crosses one page end, E becomes
  E + 16,368 - T and the page number advances. A window that ends exactly on
  a page end leaves E at 16,368.
* T >= E + 16,368. The window crosses two page ends, which needs one more
  cycle (E grows by 16,368 and the page advances). Such a window carries more
  than 16,368 bytes, at least 256 source beats, so the extra cycle costs no
  rate.

Unit i is split at a page end E_k when p_i < E_k < p_i + L_i. A unit that ends
exactly at a page end is not split. A 16,384-byte unit that starts with fewer
than 16 bytes left in its page crosses two page ends.

The planner takes a FLUSH between windows. If the open page holds payload
(E < 16,368), E becomes 16,368, the page number advances and a flush marker
enters the descriptor FIFO behind the last issued unit. Otherwise the FLUSH
does nothing. Because the marker travels behind the units, the page cannot
close before their bytes have arrived. A pending FLUSH holds back the first
step of the next window in the page-end loop, because windows that take two
steps would otherwise keep the loop busy and starve it.

The page number follows the rule of the gcr_packer interface, section 5.3. The
planner loads PAGE_BASE when a segment's first window is planned while
E = 16,368, and keeps the segment parity for the mapping update.

The planner takes the pending START in the cycle in which it reads the last
window of the active segment, so segment changes cost no cycle. That window
and a few before it are then still in the planner pipeline. The planner
therefore holds the parameters of two segments, and every window carries a
tag that selects its own. A count of segments taken and not yet fully planned
gives ACTIVE, and it drops, with a count in SEGMENTS_DONE, when a segment's
last window leaves the issue stage.

Each live unit leaves the planner as a descriptor (planned length, page,
offset, load-time length error, segment ID) in the descriptor FIFO. In the
same cycle the planner writes the unit's queue entry (slot, offset, page,
planned length, segment parity), so the descriptor carries no slot and the
queue takes it from the planner. The planner issues a unit only when the
queue has an entry free for it, so ``map_ready`` held low stops the planner,
and then ``src_tready``, but never the queue.

2.3 Byte aligner and packing path
---------------------------------

A source beat reaches the packing buffer in 5 clock edges. Counting its
acceptance as edge 0, the edges are the two rotate stages (1 and 2), the
merge (3), the write register (4) and the macro write (5). The rotate amount,
the lane masks and each lane's row address are computed from the descriptor
before the beat arrives, so no stage waits on control.

The buffer row is 64 bytes, held as 8 lanes of 64 bits in 8 macros, and each
lane has its own row address. A rotated beat spans at most two rows, and only
the lane that holds the row boundary takes bytes of both. That lane writes its
completed word and keeps the incomplete one in the open-row flops. The macros
have no write mask, so every write carries the whole word from the flops. The
incomplete word is written by edge 6 and written again, whole, when a later
beat completes it. Every byte of an accepted beat is therefore in a macro or
in the row 0 flops by edge 6, which is the bound that the RTL asserts.

Bytes after a page end need 16 more bytes of rotation, because the next page's
payload starts at byte 16. The aligner tracks page and offset per beat and
adds this shift at every page end that a beat crosses, in the same pass. A
beat can touch the last row of one page and rows 0 and 1 of the next.

The aligner also applies the unit end rules of the gcr_packer interface,
section 4.2. Zero fill after an early ``tlast`` runs through the same path,
one beat a cycle, while ``src_tready`` is low.

Source beats, zero-fill beats and flush markers pass through a queue of three
placed slots ahead of the input register. ``src_tready`` is registered and is
decided two beats ahead, from the slot after next and the row limits of
section 2.5, so the source pins pass only a few gates before the input
register.

2.4 CRC-32 checker
------------------

The checker runs a pipelined 512-bit CRC update on the source beats as placed,
masks a partial last beat, and compares the residue. The verdict of a unit is
registered at edge 3 after its last beat is accepted, or after its last
zero-fill beat. The bound is edge 6, which keeps the verdict in time for the
header of a page that ends on that unit's last byte.

2.5 Page assembler
------------------

The buffer holds two pages, A and B, of 16 macros in all (page A lanes 0 to 7
and page B lanes 0 to 7). Row r holds page bytes 64r to 64r + 63, and lane j
holds bytes 8j to 8j + 7 of each row. Row 0 of each page is kept in flops and
never written to the macros, so the header can be added without a read.

A page closes when its payload is full and its last bytes and verdicts are in,
or when the flush marker arrives. The drain sends beat 0 (header and row 0
flops) in the cycle after close and then reads rows 1 to 255 from the macros,
one a cycle while ``dst_tready`` is high, through an output skid buffer.

The fill of a page buffer follows the drain of the same buffer row by row.
Every drain read uses all eight macros of its page, so a fill write and a
drain read of one buffer would meet at a macro in any cycle in which both
run. The assembler gives the aligner a registered row limit for each buffer,
computed from the drain's row counter alone so that ``dst_tready`` stays off
the path. While the previous page of a buffer drains, the fill may write
that buffer's row 0 flops once the drain has read beat 0. It may write rows
beyond row 0 only when the drain has at most six reads left, and then only
rows that the drain has already read. A limit governs beats from two edges
after it is registered, and their macro writes land five edges later still,
by when a drain that reads one row a cycle has finished. With ``dst_tready``
held high the drain never waits, and a fill that catches up with the drain
stalls only the source.

A fill write always goes first, which keeps the 6-edge bound, and a drain
read waits for a cycle without a write to its buffer. If ``dst_tready``
falls after those rows have opened, the fill goes on writing them. From
release 1.2 the rows close again as soon as a fill write takes the cycle of
a read that has room in the output queue, and they stay closed until the
drain's last read. After back-pressure the destination then waits at most
8 cycles with ``dst_tready`` high, and the source waits instead (section 13).

A flush marker waits until the previous page of its buffer has fully
drained, because that drain still uses the page's length and flush flag.
This costs at most one page's drain, and only for a FLUSH.

2.6 Mapping-update queue
------------------------

The queue holds 256 updates in two 128x64 macros, even entries in one and odd
entries in the other. An entry is written when the planner issues a unit.
The CRC and length bits of each verdict arrive in unit order with no
back-pressure and are kept in flops beside the macros. An entry is fetched
once its verdict is in, and the two bits join it on the way to the output.
The prefetch stage at the head holds four entries (the output register and
three more), which covers the four cycles from a pop to the arrival of the
fetch that it frees. A push and a pop in one cycle are both taken. A write has
priority over a fetch from the same macro and delays it by one cycle, which
the prefetch stage hides, so ``map_valid`` stays high while updates with
their verdicts are waiting and ``map_ready`` is high.

2.7 Registers
-------------

The AXI4-Lite slave runs on ``reg_clk``. An accepted START copies the
segment parameters from the register file into a register-domain copy that
stays stable while the core takes it into its pending copy (section 4.3).
Commands cross to the core as toggles. The counters are kept in the core
domain, each as two 16-bit halves with the carry into the upper half taken
from a flop, and the register domain reads them and the status levels
directly, with no acknowledge.

Release 1.1 adds LAST_ERROR beside the counters. The queue's output register
can take the next entry at the edge that sends an update, so the queue keeps
the slot and parity bits of each sent update in 13 flops for one more cycle,
next to the error flags that feed the counters. At the following edge the 16
flops of LAST_ERROR load them with the two error flags whenever either flag
is set, at the edge at which the counters count the update. The change was
made as an ECO on the routed release 1.0 database (section 12).

3 Main sizes
============

3.1 Planner window
------------------

The window is W = 8 slots, set by the length-load rate. One 128-bit transfer
carries 8 lengths of 16 bits. With one live 64-byte unit per window, the
source needs one window a cycle to move 64 bytes a cycle, so the port must
supply one window a cycle. A window of 16 would need two transfers and would
run at 32 bytes a cycle. It would also need all four table macros for one
read and leave none for the load. A window of 4 would plan only one live unit
every two cycles at that density. A window of 8 is one row of one macro pair,
which leaves the other pair free for the load.

3.2 Page and stream rates
-------------------------

A page is 16,384 bytes, of which 16 are header and 16,368 payload. The payload
is 255.75 beats of 64 bytes, and the destination sends 256 beats a page. At
one beat a cycle the destination carries 64 bytes a cycle, of which 63.94 are
payload, and the source needs 255.75 beats in every 256 cycles. The source is
therefore slightly faster than the drain and meets it once in a while, when
it waits (section 2.5). The page-end loop and the drain of beat 0 in the
cycle after close keep both from losing a cycle at a page turn.

3.3 Port budgets
----------------

The core period is 0.937 ns and the setup uncertainty 28 ps. The following
table gives what each port budget leaves inside the block for the flop, wire
and logic between the pin and the port register.

=============  ===========  ========  ========  ==========================================
Interface      Clock        Budget    Left      Use
=============  ===========  ========  ========  ==========================================
``src_``       ``clk``      470 ps    439 ps    pin straight into the input register
``dst_``       ``clk``      420 ps    489 ps    outputs straight from the skid buffer
``len_``       ``clk``      330 ps    579 ps    a few gates before the first register
``map_``       ``clk``      375 ps    534 ps    outputs straight from the prefetch flops
``axil_``      ``reg_clk``  940 ps    906 ps    ordinary registered slave
=============  ===========  ========  ========  ==========================================

The ``axil_`` figure uses the ``reg_clk`` period of 1.874 ns. The handshake
inputs ``dst_tready`` and ``map_ready`` feed only a little logic before a flop,
and skid buffers take the rest. Budgets count from the mean clock arrival at
the port registers, so every port register must be clocked within 5% of the
period of that mean (47 ps on ``clk``, 94 ps on ``reg_clk``).

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

``clk`` runs at 0.937 ns and ``reg_clk`` at twice that period, from the
chip's divider, with their rising edges aligned. The two clocks are related,
so paths between them are timed as ordinary synchronous paths and need no
synchronizer. A signal from the register domain is stable for two core
cycles. Core events are counted in the core domain, and the register domain
reads the counters and status levels at its own edges. The SDC must define
``reg_clk`` with
exactly twice the ``clk`` period, because any other ratio puts two edges a
few picoseconds apart in the timing of paths between the clocks.

The 1.2 GHz grade of section 16 runs ``clk`` at 0.833 ns and ``reg_clk``
at 1.666 ns, with the same relation.

Setup closes at SS (0.63 V, 100 C) and hold at SS and FF, with 28 ps of setup
uncertainty, 8 ps of hold uncertainty and 5% OCV.

4.2 Resets
----------

Each reset pin is asynchronous and active low. It feeds a two-flop
synchronizer (``gcr_reset_sync``) in its own domain, with the pin on the first
flop's D input and no asynchronous pins, so the raw reset reaches only that
flop. The synchronizer's output loads a registered copy of the reset for
each unit and one for each port interface. Every other core flop resets
synchronously from the copy of its unit, one edge after the output, while
the register domain's flops take the output as well as their copy and clear
at the edge after it rises. The reset is ORed into the enable of each of
the 25 clock gates of the register tree, so that a gated flop still resets.
The gates of release 1.4 take no reset term: a macro's gate takes its chip
enable, which the reset clears, and the gate of the pending segment copy,
whose 53 flops have no reset, takes ``start_event``, which either reset
masks (section 15). Each port's ready and valid are ANDed
with the synchronizer's output and the copy of the port's interface, so that
the port closes with the output and no port accepts a transfer while the
logic behind it is in reset. One edge of the reset clears every flop. The
macros are not reset, and their
contents become unreachable because the pointers and valid bits that guard
them are cleared.

The minimum length of each reset is counted from the fall of the pin to the
end of the last step that the reset must complete, so that the pin is never
released before its effect is done. For ``rst_n`` the steps are these.

+--------------------------------------------------------------+------------+
| Step                                                         | clk cycles |
+==============================================================+============+
| The first synchronizer stage can miss an asynchronous fall   | 1          |
| by one edge.                                                 |            |
+--------------------------------------------------------------+------------+
| Two synchronizer stages, after which the ports are closed.   | 2          |
+--------------------------------------------------------------+------------+
| The reset copies load, after which the core is in reset and  | 1          |
| every core flop clears at the next edge.                     |            |
+--------------------------------------------------------------+------------+
| The register domain samples the core reset at its next edge  | 2          |
| (CORE_IN_RESET, SLVERR, CORE_RESET_SEEN).                    |            |
+--------------------------------------------------------------+------------+
| Margin to the ``reg_rst_n`` minimum, so that one figure      | 2          |
| serves a reset of both domains.                              |            |
+--------------------------------------------------------------+------------+
| Minimum ``rst_n`` low                                        | 8          |
+--------------------------------------------------------------+------------+

For ``reg_rst_n`` the steps are these.

+--------------------------------------------------------------+----------------+
| Step                                                         | reg_clk cycles |
+==============================================================+================+
| The first synchronizer stage can miss an asynchronous fall   | 1              |
| by one edge.                                                 |                |
+--------------------------------------------------------------+----------------+
| Two synchronizer stages, after which the register domain is  | 2              |
| in reset.                                                    |                |
+--------------------------------------------------------------+----------------+
| The register flops and command toggles clear. The core loads | 1              |
| the cleared toggles into its last-seen copies at the ``clk`` |                |
| edge that follows, while the delayed register reset masks    |                |
| the change.                                                  |                |
+--------------------------------------------------------------+----------------+
| Minimum ``reg_rst_n`` low                                    | 4              |
+--------------------------------------------------------------+----------------+

The counters and status need no step of their own, because the register
domain reads them directly. What each reset does at the ports is given in the
gcr_packer interface, section 8.

4.3 Commands between the domains
--------------------------------

START and FLUSH are toggle flops in the register domain, flipped by a write
of 1 to their CONTROL bits. The core loads a last-seen copy of each at every
``clk`` edge, and a difference counts as a command only if neither domain was
in reset. For the register domain the mask is the register reset as it stood
in the previous ``reg_clk`` cycle, because a reset clears a toggle one
register edge after it rises. A reset therefore never creates a command. A
command that takes effect at edge 2 or 3 of a core reset (gcr_packer
interface, section 8) is answered OKAY and is then discarded with the rest of
the core state.
The core takes a START into a one-deep pending copy of UNIT_SIZE, PAGE_BASE
and SEGMENT_ID at once. The register domain sees the core's reset and
START_PENDING as synchronous levels, and answers a command with SLVERR in the
cases of the gcr_packer interface, section 7.3. A reset of the core alone
empties the whole core and sets CORE_RESET_SEEN. A reset of the register
domain alone leaves the active segment running, because the core holds its
own copy of the parameters.

4.4 Modes
---------

The block has two modes, which the following table sets out.

=========  ==========  ============  ===========  =============  ============
Mode       ``clk``     ``reg_clk``   ``scan_en``  ``scan_mode``  Port budget
=========  ==========  ============  ===========  =============  ============
func       0.937 ns    1.874 ns      0            0              section 3.3
shift      5.0 ns      5.0 ns        timed        1              2.5 ns
=========  ==========  ============  ===========  =============  ============

In the 1.2 GHz grade (section 16) func runs at 0.833 and 1.666 ns. Case
analysis holds both scan pins at 0 in func and ``scan_mode`` at 1 in shift.
In shift ``scan_en`` is timed as a scan port with the 2.5 ns budget, so its
change between shift and capture is checked at every scan flop and clock
gate. At 1 it selects every flop's scan input and forces every clock gate
on through its test enable.

5 Memories
==========

The block uses 22 macros of the kit's fakeram family, which the following
table lists. Both types have one port, no write mask, read data in the cycle
after the access, and all pins on the left edge on M4, with M1 to M4
obstructed.

====================  ===================  =====  ==============  =============================
Use                   Macro                Count  Size (um)       Arrangement
====================  ===================  =====  ==============  =============================
length table          ``fakeram_256x64``   4      16.72 x 42.0    two pairs, one window a row
packing buffer        ``fakeram_256x64``   16     16.72 x 42.0    pages A and B, 8 lanes each
mapping-update queue  ``fakeram7_128x64``  2      16.72 x 21.6    even and odd entries
====================  ===================  =====  ==============  =============================

From release 1.4 each macro takes its clock through a clock gate in its
SRAM wrapper, opened by the macro's registered chip enable (section 15).
Release 1.8 holds the length table and the packing buffer in ten
``fakeram_256x128`` macros instead (section 19).

The project has its own simulation models for both, with plain writes and the
old word on the read port during a write, because the kit's
``fakeram_256x64`` model ORs a write into the old word and
``fakeram7_128x64`` has an empty model.

The macros have typical views only, with a clock-to-output of 218 ps and
50 ps setup and hold. The kit's RVT Liberty tables (DFFHQNx1, INVx1, BUFx4
and NAND2xp5, at the first, middle and last table points) show cells 31% to
56% slower at SS than at TT and 23% to 33% faster at FF. The sign-off
command's 10% derate for typical-only views is well short of that, so the SDC
derates the macros by +40% late and -25% early. The late clock-to-output is
then 305 ps. Every timing figure on a macro path rests on the typical view
and is an estimate.

6 Floorplan
===========

6.1 Outline
-----------

The macros cover 14,767 um2 (20 x 16.72 x 42.0 + 2 x 16.72 x 21.6). The
standard cells of the first synthesis cover 6,912 um2, with every flop
counted at the area of its scan flop. At 46% starting utilization and about
1.3 to 1 this gave a core of 248.40 x 190.08 um. The frozen netlist of release
1.0 has 7,230 um2 of cells at scan area, which gives one outline step more
in height: a core of 248.40 x 192.24 um and a die of 252.72 x 196.56 um, in
which the starting utilization is 46.1%. Releases 1.1 to 1.5 keep that
outline, and release 1.6 has a smaller one of its own (section 17).
Padding (section 9) adds
0.029 um2 per padded cell, and the first placement pads 22,975 cells, about
670 um2 or 1.4 points. The low utilization is chosen because the rotate
network is wire-bound. The outline is locked as a goal on the die area.

6.2 Placement
-------------

The layout follows the data flow from west to east:

* The source pins on the west edge feed the input registers and the CRC
  checker along that edge.
* The rotate network sits in the west-center, bit-sliced by byte lane.
* The packing buffer is a 4 x 4 array of macros east of center. Row j of the
  array holds lanes 2j and 2j + 1, row 0 to the south. Each lane's page A
  macro is mirrored so that its pins face its page B macro across a channel of
  about 14 um, which holds the lane's write register, read register and read
  mux. The array is about 97 um wide (4 x 16.72 um, two channels and a 2 um
  gap) and 174 um tall (4 x 42.0 um and three 2 um gaps).
* The array keeps at least 10 um from the keep-out, which puts its east side
  near x = 220 um and leaves a strip about 40 um wide for the drain's output
  registers, beside the destination pins.
* The length table is a 2 x 2 block of facing pairs, about 47 x 86 um,
  north-west of the array under the length-load pins, with the planner
  beside it.
* The queue's two macros sit on the south edge beside the mapping pins, and
  the registers on the north edge west of the keep-out.

6.3 Pins
--------

The pin order is given in the gcr_packer interface, section 2.3. Pins on the
west and east edges are on M4 and pins on the north and south edges on M5.
The 64 byte lanes of each stream share the 170 um of edge south of the
keep-out's clearance, about 2.66 um a lane for 9 pins, or 6 M4 tracks a pin.
A row of the buffer array, 16 byte lanes, then lies beside the 16 lanes of
pins that it serves.

The handshake pins of each stream (``tlast``, ``tvalid`` and ``tready``) sit
at the south end of the west and east edges, below byte lane 0, so that the
64 lanes form one unbroken field and each row of the buffer array keeps its
16 lanes of pins beside it. Their logic asks for no particular place on the
edge. ``src_tvalid`` and ``src_tlast`` feed six control flops of the aligner
about 50 um north of the pins, ``dst_tready`` reaches 1,572 output flops over
the whole height through a buffer tree, and ``src_tready`` and
``dst_tvalid`` come from flops between 44 and 122 um. In sign-off run F5 the
worst setup slack at SS of an endpoint reached through these pins is
+144.4 ps (``dst_tready``), against +94.7 ps for the whole block, so their
place does not bind.

6.4 Keep-out and layers
-----------------------

The 30 x 30 um fuse keep-out at the north-east corner carries a placement
blockage and routing blockages on M1 to M5. Signals route on M1 to M7, and M8
and M9 carry power. One track in four on M6 and M7 carries a routing blockage
for the chip's own routing.

7 Clock trees and hold
======================

The trees run from the root to the last buffer level on M6 and M7 under a
non-default rule of twice the spacing, with BUFx12f or BUFx16f trunk
buffers, and only leaf nets use the lower layers. The ``clk`` and
``reg_clk`` trees are balanced against each other at SS within 10 ps,
because paths between them are timed as synchronous. Skew over every sink,
macros included, is at most 80 ps at each corner, and port registers lie
within 5% of the period of the mean arrival (section 3.3). This section
gives the plan of releases 1.3 and 1.4, and section 7.5 that of releases
1.0 to 1.2, which keep it.

7.1 Register trees
------------------

The tree builder balances the registers within 40 ps, with BUFx4f leaf
buffers of up to 40 registers each. Releases 1.0 to 1.2 let it choose
BUFx6f and BUFx12f for about 25, and on the release 1.3 layout the smaller
leaves took 0.85 mW off the clock network at the tree stage (run R7), with
the skew still inside its limit. The register clock pins themselves take
up to 2.9 mW of the network's switching, and their own internal power is
most of the registers' 14.7 mW. Neither follows the tree.

7.2 Macro clock branch
----------------------

The macros need 50 ps of hold at every corner, against about 7 ps for a
flop, so their clock pins are scheduled ahead of the flops that launch
into them. The 22 macro clock pins (25 fF each, on each macro's west edge)
leave the register tree before it is built and hang on a branch of their
own from the ``clk`` port: a BUFx16f beside the port, a BUFx16f hub at the
centre of the clock pins, one BUFx16f for each of the six columns of pins
and one cell beside each pin. In release 1.3 that cell is a buffer sized
from BUFx2 to BUFx16f. In release 1.4 it is the macro's clock gate, which
the branch sizes from ICGx3 to ICGx5 in RVT, LVT or SLVT (section 15).
Delay stages of BUFx4f may go between the port buffer and the hub, so that
each pin comes nearest to the target. The column and pin
buffers are RVT. Their delay falls more from SS to FF than that of the
LVT tree (BUFx4f 43.6 ps at SS and 22.9 ps at FF against 34.3 and 19.1 ps
for LVT), so the lead at FF is a larger share of the lead at SS. The
branch's nets above the pin buffers are trunk nets under the same rule.

The lead L at SS is bounded by the skew over every sink. The flops of
``clk`` reach at most 12 ps past their mean at SS, the macros spread over
about 8 ps, and the own skew check reads about 5 ps above the flow, so L
plus 25 ps must stay under 80 ps. L is 45 ps, which leaves 10 ps. A lead
of 50 or 55 ps added only 1 to 2 ps at FF (run R7). The branch shares only
the port net with the register tree, so the 5% derates on both clock paths
get no reconvergence credit, and of a nominal lead of about 30 ps at FF
some 14 ps goes to the derates at the macro inputs' hold checks. The
measured leads against each macro's launching flops are 38.4 to 52.4 ps at
SS and 17.1 to 33.0 ps at FF on the release 1.3 layout, the queue macros
lowest (run R9). Paths into the macros lose the lead at SS and had 495 ps
of slack, and paths out of them gain it.

7.3 Scan chains
---------------

The chains are ordered again after the tree is built and before any
repair. The die is cut into 16 regions of equal flop counts as in the
first stitching, but by whole leaf groups, the flops that one leaf buffer
or clock gate drives, ordered by the groups' centres. Shift neighbours
then share a leaf wherever their group is not cut, and share its skew. The
``reg_clk`` flops come first in a chain, with a lockup latch before the
first ``clk`` flop, and the latch keeps a ``reg_clk`` leaf. On the release
1.3 layout 10,967 of 11,499 shift pairs share a leaf (7,012 in the order
of the first stitching on the same tree) and 20 scan inputs missed the
hold margin before repair (178), with chains of 719 and 720 flops.

7.4 Hold repair
---------------

The input ports' budgets give a hold delay of 0 at the mean arrival, so
their capture registers need the early/late part of the skew and their
own place in the tree in delay, 13 to 16 ps at FF for the median port on
release 1.2. The budget stays as it is, and the repair stays at the ports
with the fewest cells. Behind the tree, an input port's own buffer, where
it has one load, becomes the smallest of the kit's delay cells HB1xp67 to
HB4xp67 that meets a hold aim of 12 ps at FF, as long as setup keeps its
margin and the cell's slew stays under 200 ps at SS. Elsewhere, and where
HB4xp67 is not enough, one delay cell goes behind the buffer and drives
only the loads that miss. A port buffer that placement left over 100 um
from its pin goes back beside it, since the timing model of such a port
drifted from the block by up to 4.5 ps, and the port nets are kept from
the repair on.

The delay cells, barred with every xp cell, are released to hold repair
alone and barred again after each call. They have two signal pins, so no
padding applies, and they are RVT. Hold repair pads only the endpoints
under its margin. Release 1.2's repair also kept slack in hand at
endpoints that met the margin, and only 981 of its endpoints missed hold
without buffers.

The margins follow from the gaps between the flow and sign-off. Sign-off
read hold 1.5 ps below the flow's extraction on release 1.2, and the
timing round ended up to 2.5 ps under the margin that it aimed at, so the
hold margin is 8 ps at every stage. At the macro inputs sign-off read 5 ps
less again, because it takes 10% off the typical-only views, which is 5 ps
of the 50 ps hold time, so the macros get 5 ps more. Release 1.2 aimed at
5 and 25 ps. The setup margin is 78 ps at every stage, the target of 85 ps
at SS less the 7.7 ps by which sign-off read above the flow on release
1.2. The port delay cells aim 4 ps above the hold margin, because the
stages after the tree pad each port load apart when it drops under it.

The release 1.3 layout carries 958 hold cells and 523 port buffers sized as
delay cells (run R9), against 6,176 hold buffers on release 1.2. The
release 1.4 layout carries 1,156 and 496 (run R11).

7.5 Releases 1.0 to 1.2
-----------------------

In releases 1.0 to 1.2 the macro clock pins are sinks of the register tree,
each on a buffer of its own beside the pin. After the tree is built, the
buffer that the tree builder put behind each of them is taken out, and the
macro buffer is sized from BUFx2 to BUFx12f toward a lead of 40 ps at SS.
Even the largest size put the macros only 20 to 30 ps at SS (11 to 20 ps
at FF) ahead of their launching flops on run R4, because the leaf wire to
each macro buffer took most of the delay that was left. The chains are
stitched by location before the tree, and hold repair aims at 5 ps at
flops and 25 ps at macro inputs with BUFx2 and BUFx4 buffers alone. The
6,140 hold buffers of run R4 serve macro inputs 2,296, input ports 2,077,
scan paths 1,504 and flop-to-flop paths 263.

8 Power grid
============

The grid has M1 and M2 rails, M5 straps that also cross every macro to reach
its M4 supply stripes, and an M8 and M9 mesh fed over the block pins on M9.
The M5 straps and M8 stripes lie on a grid matched to the track reservation,
so the via stacks through M6 and M7 use only free tracks. A via array is at
most three tracks tall, so it fits between two reserved tracks.

The grid's sizes are listed in the following table.

==========  ==========  ==========  ===========================================
Layer       Width (um)  Pitch (um)  Note
==========  ==========  ==========  ===========================================
M1, M2      0.018       row         rails on every row
M5          0.120       5.12        straps, also across every macro
M8          0.640       2.56        stripes, each crossing an M5 strap has a
                                    single-cut stack to M5
M9          1.600       20.48       stripes, which are the block's supply pins
==========  ==========  ==========  ===========================================

Each stack has one cut a level, because a second cut row widens the M6 pad
past the spacing that it needs to a wire on the neighbouring reserved track.
The stacks therefore carry the drop, and the M8 pitch sets their number. At
a 10.24 um pitch with 0.16 um stripes the first routed layout dropped 6.2%,
mostly in the stacks under the page-buffer macros.

Static IR drop is at most 2.5% on each rail. The sign-off analysis runs at
the typical corner (0.7 V, so 17.5 mV), fed over the M9 pins, and takes 5 mW
for each 256x64 macro and 3 mW for each 128x64, 106 mW for all 22, with the
cells' power from the workload run's activity. The macro figures are
estimates.

9 Manufacturability, cells and scan
===================================

The product's yield review sets three rules, and the rule report from the
routed database must show zero violations of each:

* Clock nets from the root to the last buffer level run on M6 and M7, except
  for stubs.
* Every flop, and every cell with five or more signal pins, has one site
  (0.054 um) of padding on each side, applied before each legalization. Only
  filler may stand in a padding site.
* One track in four on M6 and M7 stays empty. The report counts power metal
  too.

SLVT cells are at most 32% of instances. The kit marks SDF, ICG and xp cells
as don't-use, and the flow releases only those that it needs. Release 1.3
releases the delay cells HB1xp67 to HB4xp67 to hold repair alone (section
7.4).

Scan has 16 chains balanced to within 10%. A chain that passes from one clock
to the other has a lockup latch, and no chain ends on the first stage of a
reset synchronizer. From release 1.3 the chains are ordered by clock leaf
after the tree is built (section 7.3).

10 Size
=======

The requirements estimate about 50,000 placed instances besides the 22
macros. The final layout (run R4, signed off in run F5) has 61,490 placed
instances, counted by ``scripts/count_instances.py`` from its DEF. Of these,
53,095 are standard cells that carry the function or drive it, 8,373 are
tap and end-cap cells, and 22 are macros. The following table gives them by
kind. Filler and decap cells (196,396) are left out.

===========================  =========  =======
Kind                         Instances  Share
===========================  =========  =======
logic                        29,428     47.9%
flops                        11,483     18.7%
lockup latches               2          0.0%
clock gates                  25         0.0%
clock-tree buffers           732        1.2%
hold buffers                 6,140      10.0%
scan-enable buffers          546        0.9%
other repair buffers         4,739      7.7%
taps and end caps            8,373      13.6%
macros                       22         0.0%
placed instances             61,490     100%
===========================  =========  =======

The release 1.3 layout (run R9, sign-off run F12) has 56,397 placed
instances, of which 48,002 are standard cells, 8,373 taps and end caps and
22 macros. Against release 1.2's 61,620 it has 958 hold cells in place of
6,176 hold buffers and 622 clock-tree buffers in place of 732, with the
same 11,513 flops, 25 clock gates and 2 lockup latches. The release 1.4
layout (run R11, sign-off run F15) has 56,611 placed instances, of which
48,216 are standard cells, with 48 clock gates, 1,156 hold cells and 613
clock-tree buffers.

Without taps and end caps, the 53,095 standard cells lie 6% above the
estimate, and with them the 61,468 standard-cell instances lie 23% above
it. Most of the difference is in the buffers of the tree, hold, repair and
scan enable, 12,157 against the 7,000 planned, and section 7 gives the
cause of the hold buffers. Nothing was added to or removed from the design
to reach a count.

The plan split the estimate by unit. The following table compares it with
the first synthesis at SS and 0.937 ns, counted in standard cells, with the
repair row from the first placement (no clock tree yet).

+------------------------------------+-------------+----------------+
| Part                               | Planned     | First          |
|                                    |             | synthesis      |
+====================================+=============+================+
| CRC-32 checker                     | 12,000      | 3,716          |
+------------------------------------+-------------+----------------+
| page assembler                     | 9,000       | 16,570         |
+------------------------------------+-------------+----------------+
| slot planner                       | 7,000       | 6,070          |
+------------------------------------+-------------+----------------+
| byte aligner                       | 6,000       | 9,375          |
+------------------------------------+-------------+----------------+
| mapping-update queue               | 4,000 for   | 3,123          |
+------------------------------------+ these three +----------------+
| registers                          | and the     | 1,632          |
+------------------------------------+ ingress     +----------------+
| top and reset synchronizers        |             | 203            |
+------------------------------------+-------------+----------------+
| clock tree, hold and repair        | 7,000       | 3,614          |
+------------------------------------+-------------+----------------+

The CRC-32 checker is far below its estimate, and the byte aligner and the
page assembler are above theirs. The ingress registers are part of the byte
aligner. No main size of section 3 changes, and the planner window stays at
8 slots.

11 Verification
===============

The self-checking testbench is written from the gcr_packer interface against a
reference model. Its workload run moves four or more segments back to back at
one live 64-byte unit per window, loads the next segment's lengths while the
current one moves, and never stalls a port. It reports the destination bytes
per core cycle from the first beat of the second page to the last beat of the
last full page, which must be 64.0. The failing cases found in the design
review, and the runs that cover them, are listed in the gcr_packer design
review.

12 Release 1.1 ECO
==================

Release 1.1 adds LAST_ERROR (section 2.7) as a functional ECO on the routed
database of release 1.0, which is already with the chip top. The floorplan,
placement, clock tree, pins, macros, power grid and reserved tracks of 1.0
stay as they are, and the release 1.0 RTL, scripts and database are rebuilt
unchanged. The change itself is a patch of the RTL, the reference model and
the testbench, which is applied to a copy and synthesized with the same
script.

No tool computes a functional patch, so the ECO compares the two synthesis
netlists cone by cone. Synthesis of the patched copy restructures cones far
from the change, so a cone that differs in structure is proved equal in
function first, and then keeps its old logic. Only the cones that really
changed are copied into the routed database, and a node of such a cone
reuses an existing net wherever one is equal to it in structure or proved
equal in function. Cells left without a load are removed.

The new flops are scan flops on the nearest leaf buffers of the ``clk`` tree,
and each is stitched into the nearest chain between two ``clk`` flops, so
that no lockup latch is needed and the chains stay within 10% of each other.
Every start cell is locked while the new cells are legalized, and only the
filler that they need is taken out. The changed nets are routed again with
incremental global and detailed routing. A timing round then repairs the
ends under the flow's plain margins, without the extra hold margin of the
macro pins, because the release signed those pins off as they stand.

The ECO has its own sign-off configuration with the same limits. Its
``[frozen]`` table holds the placement, pins, pin order, outline and clock
tree of release 1.0, and excepts only the new flops as clock sinks and the
removed cells. Its goals bound the cells added and removed and the nets
rerouted at what the change needed, and allow no start cell to move or be
resized. The figures are derived in the ECO's run record. The ECO added
226 cells (29 flops, 161 cone cells and 36 hold buffers) and removed 108,
so release 1.1 has 61,608 placed instances against 61,490 in section 10.

13 Release 1.2 ECO
==================

Release 1.2 changes the arbitration of section 2.5 between the fill and the
drain of one page buffer. In release 1.1, back-pressure that stopped the
drain in its last six reads let the fill write a row of the next page in
every cycle, and a drain read needs a cycle without such a write. When
``dst_tready`` rose again, the drain waited until the fill stopped by itself
at its row limit or for want of source beats. The testbench saw up to 255
cycles in a row with ``dst_tready`` high and no beat sent.

The page assembler now closes the rows again when the drain is starved,
that is when its buffer's page is closed, the drain has at most six reads
left, the output queue and the reads in flight leave room for a read, and a
fill write takes the cycle. A flop holds this until the drain's last read,
and the buffer's row limit is 1 (row 0 flops only) meanwhile. While
``dst_tready`` stays low the queue is full, so the fill goes on using the
rows that the drain has read. The term is made from flops alone, so
``dst_tready`` stays off the path of the row limits.

The bound on the wait follows from the pipeline. Let ``dst_tready`` rise in
cycle y with the output queue full. The queue sends beats in cycles y, y + 1
and y + 2, and it has room for a read from cycle y + 1, so a blocked read
closes the rows at edge y + 2. Beats accepted up to edge y + 3 still enter,
and the last of them takes the write stage in cycles y + 6 and y + 7, the
second for its boundary word (section 2.3). The drain reads in cycle y + 8,
and its beat leaves in cycle y + 11, after the issue, macro and output
registers. Cycles y + 3 to y + 10 send no beat, so with ``dst_tready`` high
a page under way waits at most 8 cycles in a row for its next beat. With
``dst_tready`` held high throughout the drain never waits, as before.

The cost falls on the source. ``src_tready`` stays low from the edge after
the rows close until a few edges after the drain's last read, that is about
one cycle for each read left, the 8 cycles of the bound and any further
time with ``dst_tready`` low. In the testbench's drain hold case the source
waited less in all than in release 1.1, because the drain no longer falls
behind. The 6-edge bound of section 2.3, the rate of 64 bytes a cycle at one
live 64-byte unit per window and the data on every port are unchanged.

The change was made as a second functional ECO, on the routed database of
release 1.1, by the same stages as release 1.1's (section 12), which are
now one set of scripts for both changes. The new flop joins the shortest of
the nearby chains, within 10 um of added scan wire. The timing round also
moves 18 loads of the flop that drives release 1.1's read-mux inverter to a
new buffer, because those loads set the worst setup path of release 1.1.
Its own sign-off configuration keeps the placement, pins, pin order,
outline and clock tree of release 1.1, and bounds the drain wait of the
testbench at 8 cycles. The ECO added 23 cells (the flop, 21 cone cells and
the buffer) and removed 11, so release 1.2 has 61,620 placed instances.

14 Release 1.3 layout
=====================

Release 1.3 lays out release 1.2's function anew, so that the chip top can
take it in release 1.2's place: the same pins, pin order, outline, supply
pins and LEF abstract, and the same RTL, patches and tests. It starts from
the drain level's netlist and release 1.0's floorplan, macro places, power
grid and reserved tracks, which the breakdown of release 1.2 gave no reason
to change. What is new is the clock tree with its macro branch, the chain
order and the hold repair of section 7, and a setup margin of 78 ps.

Its own sign-off configuration keeps release 1.2's ports, pins, pin order
and outline, and bounds the workload power at 203 mW, the cell area at
8,150 um2 and the setup slack at SS at 85 ps, with hold slack at 0 and the
drain wait at 8 cycles. An own check holds the hold buffers of
``flow/hold_report.tcl`` to 2,000. Run F12 met all but the power, 205.0 mW
against release 1.2's 208.1 mW. The rest of it follows the RTL's clocking:
the macros' clock pins take 63.2 mW by their views at every edge and the
register clock pins most of the registers' 14.7 mW. Gating the clocks of
idle macros and registers, in the RTL or by synthesis, is left to a later
release.

Release 1.4 replaces release 1.3 on the recovery level, which was never
signed off (section 15).

15 Release 1.4 clock gating
===========================

Release 1.4 keeps release 1.2's function, ports and outline and release
1.3's layout plan, and gates the clocks of the 22 macros and of one register
bank in the RTL, to bring the workload power under 203 mW. The change is a
patch on the drain level's RTL, with its own synthesis and layout.

15.1 Activity
-------------

On the workload of the testbench, the macros' chip enables are high in
77.6% to 85.4% of the ``clk`` edges, and 8,121 of the 11,513 flops stand
behind none of the 25 clock gates of the RTL (run A1). A macro's view
charges 1.345 pJ at each edge of its clock pin whatever its chip enable,
2.87 mW at 1.067 GHz, and a flop's clock pin takes about 1.29 uW. The
following table gives what each gate is expected to save, from those
shares and the power of the release 1.3 layout.

===============================  =====  =================  ==============
Gated clock                      Gates  Enable high        Saving (mW)
===============================  =====  =================  ==============
page buffer A macros             8      85.4%              3.35
page buffer B macros             8      77.6%              5.14
length table macros              4      77.9%              2.54
mapping-update queue macros      2      77.9%              1.27
pending segment copy (53 flops)  1      0.1%               0.07
===============================  =====  =================  ==============

A gate takes at most 2.2 uW, about 0.05 mW for the 23. The expected
workload power is then about 192.7 mW against release 1.3's 205.0 mW. The
saving shows in sign-off's power figure because its activity comes from the
workload simulated on the final netlist, so the gated clock nets carry only
the enabled edges. The
macro figure rests on the typical-only views and is an estimate. Gates on
other register groups would save at most 2.4 mW in all, over 392 groups,
and nearly all of them load at every edge with no enable of their own, so
they are not gated.

15.2 Macro gates
----------------

Each SRAM wrapper holds a ``gcr_clock_gate`` between its ``clk`` input and
the macro's clock pin. Its enable is the wrapper's ``chip_enable``, which in
every instance is a register of the unit (``pair_enable``, ``bank_enable``,
``enable_a`` and ``enable_b``), and its test enable is ``scan_en``. The
gate's latch is open while the clock is low, so it takes the chip enable
that the previous edge set, and the macro's clock rises at exactly the
edges at which the macro samples a high chip enable. At the other edges
the macro would neither read nor write and would hold its read data, and
without an edge it does the same. A read whose data is used in the cycle
after the clock is gated therefore sees the same word. A write followed by
a read of the same macro keeps the macro's own order, because both edges
come with a high chip enable, and a first access after idle cycles opens
the gate in the low phase before its edge.

In scan shift ``scan_en`` opens every gate, and the macros are clocked at
every edge, as in release 1.3. In the first capture after shift the gate
follows the chip enable that the shift left in its register. The chip
enable registers are cleared by the unit's synchronous reset, so the gates
are closed from the first reset edge until the first access. Before that
edge the enables are unknown, and the macros' models do nothing on an
unknown chip enable.

15.3 Pending segment gate
-------------------------

The pending copy of UNIT_SIZE, PAGE_BASE and SEGMENT_ID (53 flops at the
top, section 4.3) loads only on a START. Its ``always_ff`` takes a gated
clock whose enable is ``start_event``, which was its load condition, with
``scan_en`` as the test enable. The gate sits in the register tree like the
other 25.

15.4 Timing of the macro gates
------------------------------

The gates take the place of the pin buffers in the macro branch of section
7.2, beside each macro's clock pin, and the branch is built to the same
lead of 45 ps at SS. An ICGx1 there gave 332 ps at SS against a target of
205 ps, so the branch sizes each gate from ICGx3 to ICGx5 in RVT, LVT or
SLVT, and the column buffers stay RVT. The gate's own delay is then 70 to
80 ps at SS, and its clock pin arrives about 120 ps before the register
mean.

The enable leaves its register at the mean arrival and must reach the gate
before the gate's next edge, so the setup budget is the period less about
120 ps of lead, the register's clock-to-output, the gate's setup and the
uncertainty. On the first release 1.4 layout the worst enable had 415 ps of
setup slack at SS and 83.5 ps of hold slack at FF, where its register
launches about 28 ps after the gate's edge and takes 43 ps to its output.

The branch is built to its lead at SS, with the gate's delay inside it, so
the lead at FF follows from the stages' SS to FF ratios, as in release 1.3.
At FF the gates' clock pins arrive at about 100 ps and the macro pins at
116 to 127 ps, against a register mean of about 147 ps. The measured leads
against each macro's launching flops are 38 to 54 ps at SS and 19 to 40 ps
at FF on release 1.4's layout (run R11), against 17 to 33 ps at FF
on release 1.3, so the hold need at the macro inputs is that of section
7.2. The SLVT gates, on the length table and queue macros, give the lowest
leads at FF (19 to 23 ps), as the queue's buffers did in release 1.3. The
skew over every sink, macros included and the gates' own clock pins left
out as pins that pass the clock on, is 66.4 ps at SS and 50.1 ps at FF,
under the 80 ps of section 7.

The gates' clock nets to the macros are leaf nets of a few microns on the
lower layers, and the nets above them are trunk nets on M6 and M7 under the
double-spacing rule. A gate has four signal pins, so no padding applies,
and the reserved tracks are release 1.3's.

15.5 Targets
------------

The recovery level's configuration keeps release 1.3's goals: workload
power at most 203 mW, cell area at most 8,150 um2, setup slack at SS at
least 85 ps, hold slack at least 0 and a drain wait of at most 8 cycles. It
keeps release 1.2's ports, pin shapes, pin order and outline. The own checks
hold the hold buffers to 2,000, the skew over every sink to 80 ps, the port
registers near the mean, the SLVT share, the three manufacturability rules,
the 16 chains with their shift simulation and the four-state reset check.

16 Release 1.5, 1.2 GHz grade
=============================

Release 1.5 is the block's faster speed grade. The chip pairs it with an
LPDDR5X-9600 controller, whose rate over 8 gives a 1.2 GHz core clock, and
the chip's divider gives the register clock at half of that. Release 1.5
keeps release 1.4's function, tests, ports, pins, pin order and outline, and
is closed at the new clocks on a level of its own (``make LEVEL=1200mhz``,
signed off with ``signoff/gcr_packer_1200mhz.toml``). Release 1.4 stays the
1.067 GHz grade.

16.1 Clocks and port budgets
----------------------------

``clk`` runs at 0.833 ns and ``reg_clk`` at 1.666 ns in the functional
mode, still exactly twice the core period with aligned rising edges
(section 4.1). Shift stays at 5 ns for both. The uncertainty (8 ps hold,
28 ps setup), the derates and the corners are those of section 4.1.

The port budgets keep their delays outside the block, because they are wire
and the neighbours' clock-to-output, which a faster clock does not shorten.
What they leave inside the block therefore shrinks by the whole 104 ps of
period (208 ps on ``axil_``):

=============  ===========  ========  ==============  ==============
Interface      Clock        Budget    Left, 0.937 ns  Left, 0.833 ns
=============  ===========  ========  ==============  ==============
``src_``       ``clk``      470 ps    439 ps          335 ps
``dst_``       ``clk``      420 ps    489 ps          385 ps
``len_``       ``clk``      330 ps    579 ps          475 ps
``map_``       ``clk``      375 ps    534 ps          430 ps
``axil_``      ``reg_clk``  940 ps    906 ps          698 ps
=============  ===========  ========  ==============  ==============

The scan ports keep half a core period in the functional mode, 416.5 ps,
as at 1.067 GHz, where they had 468 ps; they carry no functional data. The reset pins' bound to the first synchronizer stage is
one core period, 833 ps (section 4.2). Port registers must be clocked within
5% of the period of the mean arrival: 41.7 ps on ``clk`` and 83.3 ps on
``reg_clk``.

The macros' power for IR drop and workload power is 5.625 mW for each
active 256x64 macro and 3.375 mW for each 128x64 macro, the 1.067 GHz
figures times 9600 / 8533.

16.2 Release 1.4 at the grade's clocks
--------------------------------------

Release 1.4's routed layout (run R11), timed by sign-off at the grade's
clocks and budgets (run T1), misses setup at SS by 3.2 ps at 2 of 25,333
endpoints, with a TNS of -4.0 ps. It meets setup at FF and hold at both
corners, where the clocks do not enter. Every endpoint was put into the
class of its worst path; the following table gives each class's worst
setup slack at SS, with the worst path's logic levels, its cell and wire
delay from the launching clock pin and the distance from start to end as
the router's timer reads them on sign-off's parasitics. That timer reads
the worst path of some classes differently from sign-off (the reset
class's by 34 ps, through the outputs' reference pins), so only sign-off's
slacks are given. ``runs/timing_classes_T1.txt`` has every class and unit
pair at both corners.

========================  =====  ====  ========  =====  ======  ===============  ====  ==============================
Class                     Ends   Fail  WNS (ps)  TNS    Levels  Cell, wire (ps)  um    Cause of the worst path
========================  =====  ====  ========  =====  ======  ===============  ====  ==============================
planner to queue          121    2     -3.2      -4.0   25      703, 5           25    logic depth: the issue count
                                                                                       through an adder ripple into
                                                                                       the queue's write buffer
planner to planner        3,789  0     +2.9      0      20      676, 5           25    logic depth, same start
``map_`` port             151    0     +19.0     0      8       325, 7           34    handshake into the hold count
clock gate enables        43     0     +19.1     0      15      485, 10          75    the segment table's enable
``src_`` port             583    0     +20.4     0      9       228, 11          150   tvalid to the ready register
``dst_`` port             2,085  0     +24.0     0      8       268, 18          107   tready fanout to the skid data
running offset            76     0     +28.1     0      17      625, 6           39    page-end loop, one cycle
reset                     173    0     +54.7     0      9       156, 22          203   synchronizer to the outputs
AXI4-Lite, clk/reg_clk    288    0     +89.6     0      12      507, 17          113   read address to read data
rotate and merge          5,845  0     +99.5     0      14      540, 23          83    rotate select to the masks
macro reads and writes    2,166  0     +115.9    0      7       363, 7           58    read data to the first flop
========================  =====  ====  ========  =====  ======  ===============  ====  ==============================

All other unit pairs have at least 33 ps. The failing path starts at
``u_planner.issue_remaining[0]``, runs 25 cells of 703 ps in all and 5 ps of
wire over 25 um, and ends at ``u_queue.pending_data[0][25]``. It is logic
depth, not distance: the wire is under 1% of it.

16.3 Closure
------------

Each class is met at its cause, in this order: logic depth in the RTL or
the synthesis, distance in placement, long nets by layer or buffering, and
threshold voltage last.

* Logic depth. The grade is synthesized from its own copy of release 1.4's
  patched RTL at 0.833 ns. At that period synthesis maps the planner's
  issue logic flatter: the worst planner to queue path has 16 levels in
  place of 25, and the class is met with +52 ps at SS on the grade's first
  layout (run F17). The planner's paths and the page-end loop closed the
  same way. No path called for an RTL change, so release 1.5 has no patch
  after ``eco/clock_gating.patch``, and the grade's netlist is proved equal
  to release 1.4's patched RTL.
* Distance. The floorplan, the macro places, the pins, the grid, the
  reserved tracks, the chain order by leaf and the hold plan are release
  1.4's. The core is release 1.4's (248.40 x 192.24 um), which the grade's
  own netlist would have made one outline step wider. The longest paths,
  from the ports and the reset synchronizers, stay within their budgets.
* Long nets. The clock trunks and every net keep release 1.4's layers and
  buffering rules.
* Threshold voltage. The flow's repair aims 20 ps above zero setup slack at
  SS (release 1.4 aimed near its +85 ps goal), which covers the 7.7 ps by
  which the flow read worse than sign-off on release 1.2. It draws on SLVT
  only where repair needs it; the share stays near release 1.4's.
* Hold. The grade's first layout (run R12) met hold at FF by 3.6 ps at the
  ``src_`` input registers, where the flow read 8.2 ps, and flat timing of a
  block inside a chip top has read hold 4 to 6 ps worse than the block
  alone. The grade's routing and ECO stages therefore pad hold to 10 ps in
  the flow's reading, where release 1.4's padded to 8 ps. The tree stage and
  the input ports' delay cells keep release 1.4's margins. On the release
  layout (run R13) sign-off reads +6.5 ps at FF, at the ``len_`` inputs, and
  the ``src_`` inputs pay for their +7.2 ps with 10 ps of setup (+43.2 ps at
  SS, the block's worst).

The fixed latencies stay, since the RTL does not change: the page-end loop
closes in one cycle (section 2.2), and an accepted source beat reaches the
packing buffer by edge 6 (section 2.3), which the RTL asserts. The macro
branch keeps its 45 ps lead at SS (section 15.4) and its gate sizes, and the
register trees keep their buffers.

16.4 Constraints
----------------

The grade's functional SDC, ``constraints/gcr_packer_1200mhz_func.sdc``, is
release 1.4's with the two periods changed and the scan budget written as
half of the core period without integer division. It is arranged by clock
and interface in the same shared files. Its flow SDC likewise differs from
release 1.4's only in the periods. As in release 1.4, the flow SDC gives the
scan ports no outside delay, so that shift paths get hold repair, and the
repair stages time ``scan_out`` at half the core period, which is the
functional SDC's budget. The exceptions are those of release 1.4:
the case analysis of the test inputs, which holds by mode, and the reset
pins' bound of one core period with no hold check, whose reason (an
asynchronous pin into its own synchronizer, section 4.2) does not depend on
the period. Paths between ``clk`` and ``reg_clk`` have no exception at
either grade, because the two clocks stay related with aligned edges, so no
proof depended on the period.

16.5 Targets
------------

The grade's configuration holds the locked limits (setup and hold at SS and
FF in both modes, the port budgets, IR drop, layers, die area and
throughput) and adds: workload power at most 222 mW (release 1.4's
192.5 mW at the grade's clock and macro power is 216.6 mW, which leaves
2.5% for upsizing), cell area at most 8,200 um2, hold slack at least 0, a drain wait
of at most 8 cycles, and release 1.4's ports, pin shapes, pin order and
outline, so the grade drops into the same place in the chip top. The own
checks hold the hold buffers to 2,000, the skew over every sink to 80 ps
with the macro lead of section 15.4, the SLVT share to 32%, the three
manufacturability rules, the 16 chains with their shift simulation and the
four-state reset check.

17 Release 1.6, compact outline
===============================

Release 1.6 is release 1.4's function at 1.067 GHz, laid out anew in the
smaller slot that the chip top's next floorplan gives the packer: at most
42,500 um2, about 1.3 to 1 and wider than tall, with the same pin sides and
pin order and the fuse bank's 30 x 30 um keep-out at the north-east corner.
It is built on a level of its own (``make LEVEL=compact``, signed off with
``signoff/gcr_packer_compact.toml``) from its own copy of release 1.4's
patched RTL, synthesized at 0.937 ns. As a new base layout it also carries
spare cells for later metal-only changes. Releases 1.0 to 1.5 are unchanged.

17.1 Outline
------------

The height is set by the packing buffer. Its array is four rows of 42.0 um
macros at a 43.2 um pitch, 171.6 um in all, and macros stand on the 2.16 um
outline step. A 1.3 to 1 die of 42,500 um2 would be about 181 um tall, so
the array keeps its 4 x 4 arrangement and the core is made as short as the
array and the grid allow. A core of 172.80 um would hold the array with no
row below it, but there the grid's via stacks at the core's north edge fell
on reserved M7 tracks (run C3), and with those stacks dropped the layout
kept seven spacing violations between supply pads and reserved tracks and
twice the congested area (run C7). The next step, 174.96 um, holds the array
with 3.36 um of core above it and a clean grid. At 1.3 to 1 this gives the
following outline.

==========================  ==================  ==================
Figure                      Release 1.4         Release 1.6
==========================  ==================  ==================
Die (um)                    252.72 x 196.56     231.12 x 179.28
Die area (um2)              49,674.6            41,435.2
Core (um)                   248.40 x 192.24     226.80 x 174.96
Core area (um2)             47,752.4            39,680.9
Starting utilization        46.1%               55.5%
Standard cell region (um2)  29,854              21,783
Cells over that region      24.3%               33.3%
==========================  ==================  ==================

The standard cell region is the core less the macros with their halos
(2,356 um2) and the part of the keep-out inside the core (775 um2). The
cells are the synthesized netlist's 7,252 um2 at scan area, which the
level's synthesis gives exactly as release 1.4's did. Padding (section 9)
adds about 670 um2, so the cells with their padding cover 36.4% of the
region, and the spare cells add 69 um2 more. The die is 16.6% under release
1.4's and 2.5% under the slot.

Item 9 of the requirements asks for 46% starting utilization, because
the rotate network is wire-bound. At 46% the core alone would need
47,867 um2, more than the slot of the locked limits, so the compact level
starts at 55.5% and leans on the measured routing margin of section 17.3
instead. The difference is listed in ``signoff/pending``. The smallest
outline that closes is the aim, so the die is not widened to the slot
(a 228.96 um core would give the west strip 2.2 um more, at 41,822 um2).

Global placement still spreads to a target density of 60%, so the densest
10 um bins reach the same figure as in release 1.4 and only their number
grows. Global placement does not see the padding, which only the
legalizer applies, so a bin filled to the target with flops ends higher.
In the flop-heavy bins, where flops are half or more of the cell area, the
densest bin with padding is 60.6% against 60.2% in release 1.4, and their
mean is 34.4% in both (run C4, ``scripts/density_bins.py`` on the placed
DEF). The west strip, where the input slots, the input register and the
CRC pipeline put most of their flops, loses 39% of its width, so more of
its bins stand near the target.

17.2 Macros and pins
--------------------

The arrangement is release 1.4's, from the data flow, found by the same
queries (section 6.2). The array stands on the core's south edge
(y = 2.16 to 173.76 um), its east side 40 um from the die's east edge, which
keeps it 10 um from the keep-out. The length table's two pairs stand north
of the queue pair, west of the array, and the queue pair on the south edge.
The west strip, from the core edge to the table and queue column, is
33.5 um wide against 55.1 um in release 1.4, and the rotate network sits
between the queue and the tables (y = 28 to 88.6 um).

Both stream edges keep one span, so byte lane b of ``src_tdata`` and
``dst_tdata`` lands at the same height. The span runs from 2.16 um to
2.16 um below the keep-out, 144.96 um for 579 pins: 0.25 um a pin, 5.2 M4
tracks, with the two pin layers alternating so that each layer carries a
pin every 0.50 um. Release 1.4 had 162.2 um and 5.8 tracks a pin. Lanes 16j to
16j + 15 take about 36 um of edge and row j of the array 43.2 um, so rows 0
and 1 lie beside their pins, while rows 2 and 3 lie up to 27 um north of
them. The drain's output registers stay in the east strip beside their
pins, all south of the keep-out, which starts at y = 149.28 um. The
length-load pins span the north edge over the table and planner (0.52 um a
pin), and the register pins run from the array's west side to the
keep-out. The AXI4-Lite slave takes the 3.4 um of rows over the array and
the top of the east strip beside the keep-out, and its paths have over
900 ps. The clock, reset and scan pins stay at the middle of the south
edge, now under lane 0's macros, whose channel takes their port buffers
and the clock roots.

17.3 Routing demand
-------------------

The following table gives the routed signal wire against track capacity
by region, over M2 to M7, on release 1.4's routed layout (run R11) and on
the compact one (run C6), as ``scripts/route_regions.py`` reads them from
the DEFs. Capacity counts only M5 to M7 over macros, which block M1 to M4,
and leaves out one track in four on M6 and M7. It does not take off the
M2 rails, the M5 straps, the keep-out's blockages or the clock trunks'
double spacing, so the true use is somewhat higher.

=====================  ===========  ===========  ===============================
Region                 Release 1.4  Release 1.6  Busiest layers, release 1.6
=====================  ===========  ===========  ===============================
west strip             7.7%         12.4%        M3 16.3%, M4 15.3%
table-queue gap        15.4%        18.1%        M4 33.7%
tables                 12.9%        13.6%        M3 26.3%
channel to the array   15.5%        12.7%        M5 17.0%
buffer array           10.2%        12.1%        M6 40.0%, crossing the macros
pair channel 2         31.7%        36.9%        M5 55.4%, M7 53.4%
pair channels 3 to 5   27.5-30.8%   27.2-33.6%   M5 and M7 42.0-52.0%
pair channels 0, 1     16.7, 13.1%  22.8, 22.8%  M5 35.9%
east strip south       5.9%         8.2%         M4 12.0%
=====================  ===========  ===========  ===============================

Each pair channel lies between a lane's facing macros (pair channel 2 is
lane 2's, in row 1 of the array). The middle pair channels are the densest
region in both releases. Each carries its lane's write and read registers
and read mux, and the rotate network's outputs reach the array's rows over
M5 and M7 from the west. The array itself is unchanged, so the channels'
demand rises only with the wire that the shorter outline moves onto them.
The buffer buses to the macros run on M6 over the macros, where the
reserved tracks leave three of four free. Global routing of the compact
layout ended with no overflow on any layer. The router also reports the
share of the die whose gcells ask more than detailed routing can fill:
3.5% against 2.3% in release 1.4, with the tightest gcell (116%) beside the
south pins under the array.

17.4 Grid, clocks and hold
--------------------------

The grid keeps section 8's layers, widths and pitches, on the same track
grid. The M5 straps run over every macro and the M8 and M9 stripes cover the
die. With the same power on about 17% less area the mesh carries the same
current through fewer stacks. The macros and the grid over them keep
their size, and the cells' current crowds into a cell region 27% smaller,
so from release 1.4's 1.48% (run F15) a drop of 1.8 to 2.0% was expected,
an estimate on typical-only macro views. Sign-off read 1.52% on the worse
rail of the release layout (run F21), with the worst drop at the queue
macros.

The trees keep section 7's plan: register trees of BUFx4f leaves on M6 and
M7 trunks, and the macro branch from the ``clk`` port with its 45 ps lead
at SS. The clock port stays at the middle of the south edge, now under
the array, so the branch's hub and columns stand closer to the port. The
skew limit stays at 80 ps over every sink, which the spare flops join. The
budget of section 7.2 (45 ps lead, 12 ps flop spread, 8 ps macro spread
and 5 ps between the flow and the own check) leaves 10 ps, carried over
from releases 1.3 and 1.4 and measured again here. On the release layout
the skew over every sink is 69.5 ps at SS and 48.3 ps at FF, and the macro
leads are 36.9 to 55.5 ps at SS.

The hold plan is section 7.4's with two margins raised. The input ports'
delay cells aim at 16 ps at FF instead of 12 ps. Flat timing of a block in a
chip top has read hold 4 to 6 ps worse than the block alone, and sign-off
has read the port inputs up to 5 ps below the flow, so the ports should
keep about 5 ps in the chip top. The ``src_`` inputs can pay for this,
because their setup slack at SS was over 100 ps in release 1.4 against the
470 ps budget. The routing and ECO stages pad every endpoint to 10 ps in
place of 8 ps, as in release 1.5. Shorter wires lower the delay of most
paths, which costs hold, and the higher margin pads more endpoints, so the
hold cells were expected above release 1.4's 1,156, under the limit of
2,000. The release layout has 886 hold cells and 584 port buffers sized as
delay cells (release 1.4: 496), so the ports' delay cells took more of the
hold and the count fell. Sign-off reads +10.1 ps at FF at the ``src_``
inputs (release 1.4: +5.4 ps) and +9.0 ps for the block, inside the
planner. The ``src_`` delay cells (HB1xp67 to HB4xp67, 20 to 45 ps at FF)
cost about 8 ps of setup for the 4 ps higher aim, against over 100 ps of
slack, and the ``src_`` class reads +138.5 ps at SS.

Repair also times ``scan_in`` at its functional bound of half a period, as
it did ``scan_out``. The scan pins stand under the array and a chain can
start at the north edge, and the first layout's sign-off read +13.7 ps on
such a path (run F20), which the release layout has at +223.9 ps.

17.5 Spare cells
----------------

The base layout carries spare cells so that a later functional change can
be made in metal alone. They are placed in clusters before global
placement and fixed, each cluster in the free row span nearest to its
point of a lattice of 10 columns and 7 rows over the core. A cluster
holds one cell of each kind in one row, in the order of the following
table.

=========  =========================  ===============================
Kind       Master                     Use
=========  =========================  ===============================
inv        INVx2_ASAP7_75t_R          inverter, and the mux's select
buf        BUFx2_ASAP7_75t_R          buffer
nand       NAND2x1_ASAP7_75t_R        two-input NAND
nor        NOR2x1_ASAP7_75t_R         two-input NOR
andor      AO21x1_ASAP7_75t_R         AND-OR
mux        AO22x1_ASAP7_75t_R         two-input mux with an inverter
flop       DFFASRHQNx1_ASAP7_75t_R    flop with reset
tielo      TIELOx1_ASAP7_75t_R        ties the inputs low
tiehi      TIEHIx1_ASAP7_75t_R        ties the flop's set high
=========  =========================  ===============================

The kit has no two-input mux, so the mux is an AO22x1 with the cluster's
inverter on its select. The 70 clusters hold 490 spare cells and 140 tie
cells, 1.0% and 1.3% of the 48,552 standard cells of the routed layout
(filler, decaps and taps left out), and 69 um2. The lattice pitch is
22.7 x 25.0 um, so every point lies within 16.9 um of a lattice point, but
a lattice point on a macro moves its cluster to the nearest free span. The
stage therefore measures every point of the core outside the keep-out, on
a 2 um grid, against the nearest cell of each kind, and adds a cluster at
the worst point while any lies more than 25 um away. On the release
layout the worst point lies 24.7 um from its nearest spare (a nand, over
the array's middle), and no cluster was added. An earlier set of 42
clusters with two cells of most kinds on a 7 x 6 lattice left points up to
31.9 um away.

Every spare input is tied low by its cluster's TIELOx1, which drives 15
pins, except the flop's set pin, which the cluster's TIEHIx1 holds high.
The flop's reset pin is thus held low, so the flop stays in reset and its
output is known from power-up. Its clock pin is on ``clk``, so the tree
builder gives the spare flops leaves like any other flop, a change that
uses one finds its clock already balanced, and sign-off finds no unclocked
register. Outputs stay open. A spare flop costs its clock pin's switching
and a spare gate only its leakage. The spare flops have no scan input and
stay off the chains, and the scan and floorplan checks excuse them by name,
so a flop taken into use is not scan-tested.

The design resets synchronously (section 4.2). A change that uses a spare
flop for a register of the design ties its reset and set pins high from a
tie cell and builds the reset into D with the cluster's NOR or AND-OR, so
the register keeps the synchronous reset of its unit and adds no recovery
or removal check. The asynchronous reset serves only a register that must
clear without a clock. Every spare's name starts with ``spare_``,
followed by its lattice point (``r2c5``) or, for an added cluster, ``f``
and a count, then its kind and index (``spare_r2c5_nand0``). The tie nets
are ``spare_r2c5_low`` and ``spare_r2c5_high``.

Neighbours in a cluster stand two sites apart, so the padded cells (the
flop and the AO22x1) keep one free site on each side, as section 9 asks.
The spares and their tie nets are marked don't-touch, so that repair
neither resizes nor buffers them. Equivalence and sign-off's structure
check take them as logic with no observable output. ``make LEVEL=compact
spare-report`` writes the report that a metal-only change starts from
(kinds, clusters, cells and places, and the reach of each kind), and
``make LEVEL=compact check-spares`` holds the set to this section.

17.6 Targets
------------

The level's configuration holds the locked limits (setup and hold at SS and
FF in both modes, the port budgets, IR drop, layers, cells, throughput and
the die area of 42,500 um2) and adds: workload power at most 195 mW
(release 1.4's 192.5 mW with room for the spares), cell area at most
8,150 um2 with the spares, hold slack at least 0, a drain wait of at most 8
cycles, and release 1.4's ports and pin order (edge and order). The outline,
the pin shapes, the macro places, the grid and the trees are the level's
own. The own checks hold the floorplan with this outline (aspect ratio,
keep-out, pin sides, macro orientation, layers, starting utilization of
55.5%), the hold buffers to 2,000, the skew over every sink to 80 ps with
the macro lead, the SLVT share to 32%, the three rules at zero, the 16
chains with their shift simulation, the four-state reset check and the
spare set of section 17.5.

18 Release 1.7, clearable LAST_ERROR
====================================

Release 1.7 lets firmware clear VALID of LAST_ERROR, so that a new error can
be told from one already handled, and gives ID the revision 0x02 in bits 7:0
(gcr_packer interface, sections 7.1 and 10). The chip top has frozen the
base layers of release 1.6, so the change is made in metal alone: with
release 1.6's spare cells and new wiring, every cell of release 1.6 in its
place and none added, removed, resized or moved. It is built on a level of
its own (``make LEVEL=error_clear``, signed off with
``signoff/gcr_packer_error_clear.toml``). The RTL, model and testbench change
is ``eco/error_clear.patch``, applied after release 1.4's three patches to a
copy of the sources. The layout is a scripted ECO on release 1.6's routed
database, so ``make LEVEL=compact`` still rebuilds release 1.6 byte for
byte.

18.1 Function
-------------

A write to LAST_ERROR with ``axil_wstrb[3]`` and ``axil_wdata[31]`` set
raises ``clear_command`` in the register domain. The register flop
``clear_request`` takes it at the ``reg_clk`` edge E at which the write takes
effect and holds it for one ``reg_clk`` cycle, which spans two ``clk``
edges. The core flop ``clear_armed`` loads the inverse of the request at
every ``clk`` edge, so the clear ``error_clear = clear_request &
clear_armed`` is true only before the first ``clk`` edge after E. VALID
therefore clears at the ``clk`` edge one ``clk`` period after E, with this
priority: the core reset, then an errored update, then the clear. In
releases 1.7.1 and 1.8.1 the clear acts only when no errored update has been
counted at or after the edge R at which the AR of the last read of
LAST_ERROR was taken (R at most E), so an error that software has not read
keeps VALID (section 20.1). The following table gives VALID around a clear
that takes effect at E, with T the ``clk`` period.

=====================================  ==========================================
Errored update counted at              VALID after E + 2T, fields
=====================================  ==========================================
none at or after R                     0, fields kept
R to E                                 1, fields of the newest such update
E + T (the clear's edge)               1, fields of that update
E + 2T (the edge after the clear)      1, fields of that update
=====================================  ==========================================

A read whose AR is taken at E + 2T samples the values just before that edge
and reads VALID 0, unless an update was counted at or after R. The slave takes a
write at most at every second ``reg_clk`` edge (section 7.1 of the
interface), so the request is low for at least one ``reg_clk`` cycle between
two clears and each clear acts once.

The register reset clears the request at the edge after the synchronized
reset rises and never sets it, so it issues no clear and leaves VALID, as it
issues no START or FLUSH. A clear that takes effect at the edge at which the
synchronized reset rises saw no reset before that edge and is issued. The
START and FLUSH toggles need the core's mask of the register reset (section
4.3) because a reset flips a toggle back. The request is a level that a
reset only lowers, so the clear needs no mask. A core reset holds VALID at 0
and wins over the clear. The register domain reads the core reset directly
(section 4.3), so a clear written while CORE_IN_RESET is 1 acts at E + T,
at most one ``clk`` cycle after the core leaves reset, on a VALID that the
reset has cleared. The reset empties the queue, and its first update needs
a START written after the reset, taken by the planner and carried through
the datapath, many cycles later, so the clear has no effect.
``clear_armed`` has no reset: it follows the request at every ``clk`` edge
and is known one edge after the register reset has cleared the request.

ID reads 0x47435202, so the read mux changes in bits 0 and 1 of word 0.

18.2 Nets of release 1.6 that the change taps
---------------------------------------------

Release 1.6's netlist has no net for the decode of word 0x00E or for
``write_data[31]``, so the change builds them from the partial decodes that
it holds. Each tapped net was found by comparing net functions of the
routed netlist with the patched synthesis under random patterns, and the
equivalence checks of section 18.7 prove the result. The following table
lists them (an inverted net carries the complement).

==================================  ==============================  ========
Function                            Net of release 1.6              Inverted
==================================  ==============================  ========
``write_now``, address bits 9:8 0   ``u_registers._0436_``          no
address bits 7:4 all 0              ``u_registers._0419_``          no
address bit 3                       ``u_registers._0425_``          yes
address bit 2                       ``u_registers._0422_``          no
address bit 1                       ``u_registers._0408_``          no
address bit 0                       ``u_registers._1479_``          yes
``write_strobe[3]``                 ``u_registers._0595_``          no
``data_held``                       ``net998``                      no
``data_held`` (flop output)         ``u_registers._0360_``          yes
``held_data[31]`` (flop output)     ``u_registers._0096_``          yes
``axil_wdata[31]``                  ``u_registers._0621_``          yes
register reset of the unit          ``net1376``                     no
VALID                               ``u_registers._1563_``          no
read address bits 11:4, any set     ``u_registers._0789_``          no
read address bits 3:2, any set      ``u_registers._0736_``          no
read data bit 0 before the enable   ``u_registers._0803_``          yes
read data bit 1 before the enable   ``u_registers._0812_``          yes
==================================  ==============================  ========

Three pins of release 1.6 move to new nets: input A2 of the AND-OR
``u_registers._2880_`` that forms VALID's next state (VALID gated by the
clear in place of VALID), input A2 of ``u_registers._2119_`` (read data bit
0) and input A1 of ``u_registers._2128_`` (read data bit 1). The AND-OR
keeps its other terms, so the core reset and the update keep their priority.
The ID bits come from ``id_select``, the NOR of the two read address nets:
bit 0 is ORed with it (ID bit 0 goes from 1 to 0) and bit 1 is ANDed with
its inverse (ID bit 1 goes from 0 to 1), both on inverted data.

18.3 Gates in spare cells
-------------------------

The 18 gates of the change, listed in ``eco/error_clear_spares.txt``, use
every spare kind but the buffer. ``scripts/spare_patch.py`` reads that
table and release 1.6's spare report and gives each gate, in the table's
order, the nearest free spare of its kind to the middle of the cells that it
joins. The following table gives the result, with the distance from that
middle.

==================  =====  ========================  ====================  =============
Gate                Kind   Spare                     Function              Distance (um)
==================  =====  ========================  ====================  =============
data31_low          mux    spare_r6c6_mux0           ~write_data[31]       14.9
bit3_data_low       andor  spare_r6c6_andor0         OR of the inverses    12.6
upper_low           nand   spare_r6c6_nand0          address 9:4 0         18.0
bits21_low          nand   spare_r6c5_nand0          address 2:1 set       24.0
bit0_lane_low       nand   spare_r6c7_nand0          address 0, lane 3     31.2
upper_match         nor    spare_r6c5_nor0           AND of two NANDs      18.7
lower_match         nor    spare_r6c6_nor0           AND of two NANDs      15.7
clear_command       andor  spare_r6c5_andor0         AND, B tied low       18.7
request_enable      nor    spare_r6c7_nor0           no scan, no reset     13.8
request_scan        mux    spare_r6c5_mux0           scan mux              24.2
request             flop   spare_r6c5_flop0          ``clear_request``     0.6
valid_kept          mux    spare_r6c7_mux0           VALID and no clear    10.4
armed_scan          mux    spare_r6c4_mux0           scan mux              7.6
armed               flop   spare_r6c6_flop0          ``clear_armed``       17.6
scan_enable_low     inv    spare_r6c4_inv0           scan enable, low      2.0
id_select           nor    spare_r6c8_nor0           read word 0           27.0
read0_low           andor  spare_r6c8_andor0         bit 0 OR select       15.3
read1_low           mux    spare_r6c8_mux0           bit 1 AND no select   30.9
==================  =====  ========================  ====================  =============

The register unit lies along the north edge, so all 18 spares come from
clusters r6c4 to r6c8 of the top lattice row. A used spare's inputs leave
its cluster's tie nets, and only the used spares and the nets they join lose
don't-touch. Every other spare stays in place and tied, and 472 spare gates
and flops remain. With the used ones gone, the farthest point of the core
lies 42.9 um from a free mux and 39.4 um from a free nand, near the
register unit (``make LEVEL=error_clear spare-report``).

VALID's next state takes VALID AND (NOT ``clear_request`` OR NOT
``clear_armed``) from one AO22, since both flops give inverted outputs.
``clear_request``'s D is ``clear_command`` AND NOT the register reset,
which keeps the synchronous reset of its unit.

18.4 Clocks and resets of the new flops
---------------------------------------

Both flops tie their reset and set pins high from their cluster's TIEHI, so
their asynchronous pins never act and sign-off sees no recovery or removal
check. The spare flops sit on ``clk`` leaves. ``clear_armed`` keeps its leaf
(``clknet_leaf_232_clk``), and ``clear_request``'s clock pin moves from
``clknet_leaf_226_clk`` to the nearest ``reg_clk`` leaf,
``clknet_leaf_2_reg_clk``, which is a metal change. That leaf gains one
sink and is routed again, so the ``reg_clk`` arrivals rise by about 4 ps at
SS in the router's extraction (255.1 to 259.5 ps mean), and the timing
sign-off judges the result.

18.5 Timing of the new paths
----------------------------

``clear_request`` is launched by ``reg_clk`` and read by ``clear_armed`` and
VALID on ``clk``. The two clocks are related with aligned rising edges, so
these are ordinary paths to the next ``clk`` edge, one ``clk`` period
(0.937 ns) for setup at SS and the same edge for hold at FF. Their delay is
the flop's clock-to-output and one spare AO22 with its wire, and no buffer
was added. The router's extraction of the ECO layout gives the following
worst slacks through the new nets (ps).

==================  ========  =========  ========  ========  ========  ========
Net                 Wire um   SS setup   SS hold   FF hold   Slew ps   Load fF
==================  ========  =========  ========  ========  ========  ========
ec_request_low      72.9      492.3      149.3     66.1      196.6     12.4
ec_armed_low        68.3      520.0      154.7     66.3      217.4     13.8
ec_armed_next       49.8      426.8      145.4     67.3      145.8     9.2
ec_request_enable   49.4      410.2      292.6     156.4     165.4     10.4
ec_lower_match      43.0      432.0      177.9     76.6      142.3     8.8
ec_valid_kept       31.0      492.3      200.8     90.7      74.8      4.4
ec_read0_low        30.4      178.2      114.7     50.5      75.0      4.8
ec_read1_low        34.5      214.2      139.5     60.7      126.4     8.1
==================  ========  =========  ========  ========  ========  ========

The write decode from ``axil_wdata[31]`` runs through six spare gates into
``clear_request`` within one ``reg_clk`` period and keeps 410 ps at SS. The
worst hold through a new net at FF is 41.0 ps (``ec_request_next``, the
scan path into ``clear_request``), so no hold cell is needed, and spare
buffers and inverter pairs would serve for hold only if sign-off
disagreed. The hold of the crossing rests on the ``reg_clk`` and ``clk``
trees arriving within 13 ps of each other at the flops concerned. The
longest new net is ``ec_request_low`` at 72.9 um, and the worst slew is
217 ps on ``ec_armed_low`` at SS, within the library's 320 ps.

18.6 Scan
---------

The spare flops have no scan input, so each takes its D through a spare
AO22 as a scan mux: ``scan_en`` AND the previous chain element, OR the
functional term AND NOT ``scan_en``. ``clear_armed``'s mux takes NOT
``scan_en`` from the cluster's inverter. ``clear_request``'s functional
product is NOT ``scan_en`` AND NOT the register reset from one NOR, so no
inverter is needed there. Each flop joins the nearest chain link between
two flops of its own clock: ``clear_request`` between ``axil_copy`` and
``register_copy`` among the ``reg_clk`` flops of chain 10, ahead of its
lockup latch, and ``clear_armed`` between ``segment_pending`` and
``flush_seen`` among its ``clk`` flops. Their QN outputs invert, which the
chain's parity takes. Chain 10 grows from 719 to 721 flops, the longest
chain of the block, and the shift simulation runs every chain at its new
length. Hold in shift is judged by the shift mode's timing.

18.7 Equivalence and the frozen layout
--------------------------------------

Sign-off's equivalence pairs registers by instance name. With the spare
names kept, it found no partner for ``clear_request`` and ``clear_armed``
and failed VALID's next state (run E4), and with the register part of the
name alone it found none either. The two flops therefore take the instance
names that synthesis gives the registers,
``u_registers.clear_request$_SDFF_PP0_`` and
``u_registers.clear_armed$_DFF_P_``, in the ECO's edit (a rename row of the
table), and the change report counts them as renamed, not as added and
removed. ``[frozen]`` compares the layout with release 1.6's final DEF and
keeps the base layers (every cell in its place, fill too), the ports, the
pin shapes, the pin order and the outline, and the layers V6, M7, V7, M8,
V8 and M9.

18.8 Masks
----------

The change is routed on M2 to M6 among release 1.6's wiring held as fixed
shapes, so only the 49 touched nets are routed again: the 18 new nets and
31 nets of release 1.6 that gain or lose a pin. These are the 17 tapped
nets of section 18.2 (which hold the three moved pins' nets), the two clock
leaves of section 18.4, three leaves of the scan enable tree, seven tie nets
of clusters r6c4 to r6c8 and the two chain links of section 18.6. The map
writes their names, and the change report fails on any other net that
changed. None of the 31 had wiring above M6 in release 1.6, so shapes change on M2
to M6, V1 to V5 and M1, where each V1 via to a cell pin has its pad (the
first run of the frozen comparison with M1 kept failed on those pads, run
E7). M7 to M9, V6 to V8 and every base layer keep release 1.6's masks,
which the frozen comparison holds.

The level rebuilds the GDS, netlist, parasitics, SDC files (new ``reg_clk``
insertion delays) and Liberty models, and hands off release 1.6's LEF and
pin table unchanged, since its own abstract has the same outline and pins
and its wiring stays out of the keep-out and off the reserved tracks.

18.9 Targets
------------

The level's configuration holds release 1.6's locked limits and adds:
workload power at most 195 mW, cell area at most 8,150 um2, hold slack at
least 0, a drain wait of at most 8 cycles, no cell added, removed (the two
renamed flops aside), resized or moved, and at most 49 nets rerouted, the
touched nets of section 18.8. The own checks are those of release 1.6 on the
ECO layout, with the two used flops on the chains and the spare report of
the used and remaining spares.

19 Release 1.8, 256x128 macros
==============================

Release 1.8 is release 1.7 with the length table and the packing buffer held
in the kit's ``fakeram_256x128``, a macro of 256 words of 128 bits that is as
wide as ``fakeram_256x64`` and twice as tall. Function, register map and ID
(0x47435202) are those of release 1.7, and firmware sees no change. The
outline (core 248.40 x 192.24 um, die 252.72 x 196.56 um, 46% starting
utilization at 1.3 to 1), the pins and the pin order are release 1.4's, so
that the block drops into release 1.4's slot of the chip top. It is built on
a level of its own (``make LEVEL=wide_sram``, signed off with
``signoff/gcr_packer_wide_sram.toml``) from a copy of the sources with
``eco/wide_sram.patch`` applied after release 1.7's four patches. The wrapper
``gcr_sram_256x128`` replaces ``gcr_sram_256x64``, and the layout is new from
the floorplan on.

The slot is release 1.4's, in the chip top that holds release 1.4, and the
level's locked limits allow a die of at most 50,000 um2. It is not release
1.6's compact slot. Item 3 of the requirements lists 4 and 16 macros of
256x64 for the table and the buffer, so the derivative departs from it by
design, with 12 macros in place of 22, and ``signoff/pending`` lists the
departure with the IR figure that stands in (section 19.7).

With the wider macro the 512-bit rotate and merge reaches 4 buffer macros a
page in place of 8. The pin density on a macro edge and the pins into each
channel stay almost the same (section 19.5), so whether this takes wire and
congestion out of the array or adds setup slack is an open question, which
the level's layout record answers.

19.1 Memories
-------------

The following table compares the macros of the two releases.

====================  ========================  =========================
Use                   Release 1.7               Release 1.8
====================  ========================  =========================
length table          4 x ``fakeram_256x64``    2 x ``fakeram_256x128``
packing buffer        16 x ``fakeram_256x64``   8 x ``fakeram_256x128``
mapping-update queue  2 x ``fakeram7_128x64``   2 x ``fakeram7_128x64``
====================  ========================  =========================

The 256x128 measures 16.72 x 84.0 um and otherwise behaves as the 256x64 of
section 5, and the project's simulation model of it writes plainly where the
kit's ORs a write into the old word.

The words are laid out as in the following table, for byte n (0 to 15) of
pair k in row r of a page, and for slot s (0 to 7) in row i of table macro m.

==============  ================  =======  ===============  ================================
Memory          Macro             Address  Word bits        Holds
==============  ================  =======  ===============  ================================
packing buffer  pair k (0 to 3)   r        8n + 7 : 8n      page byte 64r + 16k + n, in lane
                of page A or B                              2k for n < 8 and 2k + 1 for
                                                            n >= 8
length table    m (0 or 1)        i        16s + 15 : 16s   length of slot s of window
                                                            2i + m
==============  ================  =======  ===============  ================================

Pair k of a row is bytes 16k to 16k + 15, lanes 2k and 2k + 1 of section
2.5. Row 0 of each buffer macro stays unused, because row 0 of a page is kept
in flops. Window w of the length table lies in macro w[0] at row w[8:1], as
the ``len_data`` word that carried it (gcr_packer interface, section 3). One
row of both macros holds 16 lengths, and a segment's 512 windows fill both.

19.2 Pair writes
----------------

The packing path keeps the edges of section 2.3. A beat's writes reach the
macros at edge 5 after its acceptance, and a deferred word at edge 6. Every
write carries a whole 128-bit word, and the bytes that the beat does not
bring come from the open-row flops, which hold the last byte written in each
of the 64 columns. Because destination bytes are contiguous and each beat
starts where the previous one ended, the open row holds the bytes of the
beat's row ahead of its first column.

Let a beat start at column c of row r and carry n bytes. Columns c to 63
belong to row r, and if c + n > 64, columns 0 to e = c + n - 65 belong to row
r + 1. The following table gives the writes of each pair that holds any of
the beat's bytes, for r from 1 to 254.

==================================  ==========================  ===============================
Pair holds                          Written at                  Other bytes of the word
==================================  ==========================  ===============================
bytes of row r only                 row r, edge 5               open row
bytes of row r + 1 only             row r + 1, edge 5           the beat's data in those
                                                                columns, rewritten later
bytes of both rows (boundary pair)  row r at edge 5 and         open row, both times
                                    row r + 1 at edge 6
==================================  ==========================  ===============================

A word written for row r + 1 alone lacks the bytes after column e. The next
beat starts at column e + 1 in the same pair and rewrites the whole word,
with columns up to e from the open row, before the drain reads the row
(section 2.5). A beat that ends inside a pair of row r leaves that word to
the next beat in the same way.

The boundary pair k holds both column c and column e. It arises when the beat
starts inside a pair (c not a multiple of 16) and reaches round into the same
pair of the next row. Release 1.7 had a boundary lane only where c was not a
multiple of 8, and a beat that starts at column 8, 24, 40 or 56 now has a
boundary pair where it had none. Because a macro takes one address a cycle,
the pair is written at row r with the beat and at row r + 1 one edge later. The
deferred word is the pair's part of the open row, which by then holds the
beat's row r + 1 bytes in columns 16k to e. Its later bytes are stale until
the next beat rewrites them.

The next beat starts at column e + 1 of row r + 1, and since 16k <= e < c <=
16k + 15, that column lies in pair k. A next beat in the cycle after
therefore writes pair k at row r + 1 of the same page, with columns 16k to e
from the open row. That write covers the deferred one, which is dropped.
Otherwise the fill stage holds a flush marker or nothing in that cycle, and
neither writes. A source beat that comes after its unit's last beat (a late
``tlast``) is dropped at the aligner's input and never reaches the fill
stage, so it can't stand between a boundary pair and its deferred word. A deferred write thus never meets another write of its pair
at a different row (``pending_pair_free``), and it takes no cycle from the
fill and adds no stall.

A beat that crosses a page end has r = 255. Its pairs of row 255 are written
as in the first row of the table, and none is deferred. The next page's
payload starts at byte 16. Beat columns 0 to 47 therefore go to bytes 16 to
63 of that page's row 0, in its row 0 flops, and columns 48 to 63 to bytes 0
to 15 of its row 1. These are pair 0 of the other page, written at row 1 with beat
columns 48 to 63 as the word, while the open row's columns 0 to 15 take the
same bytes for the next beat. A beat that reaches row 1 of the next page ends
at column 48 or later. It started at column 49 or later, and it writes only
pair 3 of the page that it leaves.

Row 0 of a page is not written to the macros. A beat at row 0 puts its row 0
bytes into the row 0 flops and writes each pair that holds row 1 bytes at
row 1, as in the second row of the table, a boundary pair included and with
no deferred word.

The write word register of pair k feeds macro k of both pages, which have
separate address registers. Only a page-end beat writes both pages in one
cycle, and it leaves pair 0 of its page alone, so no pair is written in both
pages at once (``one_write_per_pair``). ``pair_write_lands`` checks each
write of the table, with its page, row and bytes, at edge 5, and
``boundary_write_lands`` the row r + 1 bytes of a boundary pair at edge 6.
Every byte of an accepted beat is therefore in a macro or in the row 0 flops
by edge 6. The rate of 64 bytes a cycle at one live 64-byte unit per window
and the drain's bound of 8 cycles (section 13) hold, and a drain read takes
the four macros of its page.

19.3 Length table
-----------------

The loader and the planner share the two macros as they shared the two pairs
of section 2.2, with the same choice on bit 0 of each pointer. The loader
writes window w into macro w[0] at row w[8:1] from one 128-bit register that
feeds both macros, and the planner reads it there through a 128-bit mux.
When both want one macro in a cycle, the planner reads and the window waits a
cycle in the input buffer, after which the pointers sit an odd distance apart
and stop meeting. The length path keeps release 1.7's cycle timing,
``len_ready`` included, and an access enables one macro in place of two. A
segment's last 8 lengths, window 511, go to row 255 of macro 1.

19.4 Macro clock gates
----------------------

Each macro takes its clock through the ICG in its wrapper (section 15.2). The
gate's enable is the wrapper's registered chip enable, and its test enable
is ``scan_en``. The chip enables are ``enable_a[k]`` and ``enable_b[k]`` in
the page assembler, ``macro_enable[m]`` in the planner (release 1.7's
``pair_enable``, now one bit a macro) and ``bank_enable[b]`` in the queue.
The ten large macros need ten gates in place of twenty, and the RTL holds 38
clock gates, 12 on macros and 26 on registers, against 48.

19.5 Floorplan
--------------

The floorplan follows the data flow of section 6.2 within release 1.4's
outline. The macros stand at the places of the following table, given as
lower-left corners in die coordinates.

=================================  =================  ===========  ===========
Macros                             x (um)             y (um)       Orientation
=================================  =================  ===========  ===========
page A, pairs 0 and 1              115.56, 165.186    12.96        MY
page B, pairs 0 and 1              146.34, 195.966    12.96        R0
page A, pairs 2 and 3              115.56, 165.186    99.36        MY
page B, pairs 2 and 3              146.34, 195.966    99.36        R0
length table, macros 0 and 1       57.24, 88.02       99.36        MY, R0
mapping-update queue, banks 0, 1   57.24, 88.02       6.48         MY, R0
=================================  =================  ===========  ===========

The packing buffer is an array of 2 rows and 4 columns of 84.0 um macros at a
row pitch of 86.4 um, a whole number of 2.16 um outline steps, which makes it
170.4 um tall. It is centred in the core height on the outline step, with
10.80 um of core below it and 11.04 um above, in the four columns of release
1.4's array. Each row holds two facing pairs. The page A macro of pair k is
mirrored (MY) with its pins on its east edge, and the page B macro stands in
R0 with its pins on its west edge, across one channel that carries pair k's
shared write word and address registers. The channel is 14.06 um, the
14.04 um setting rounded up to put the page B macro on the site grid.

The south row holds pairs 0 and 1 and the north row pairs 2 and 3, so that
lane 0 stays south like the stream byte lanes. The south row (y = 12.96 to
96.96 um) lies beside the pins of byte lanes 0 to 31 (y = 3.2 to 83.6 um),
and the north row 15 to 19 um north of those of lanes 32 to 63, which the
keep-out holds south. Page A stands west in each pair, against the aligner,
and page B east, towards the drain. The array's east side is at
x = 212.69 um, 10.03 um from the keep-out, and the east strip keeps the
drain's output registers.

The length table is one facing pair in release 1.4's table columns, level
with the array's north row and under the length-load pins (x = 47.5 to
114.3 um on the north edge). The queue pair stays on the south edge. Halos
are 1.08 um in x and 0.54 um in y, for the tap cells. All fakeram pins lie
on the macro's left edge on M4, which the orientations turn toward the
channels.

The following table compares the main figures with release 1.4's. The cells
are estimated at release 1.4's 7,252 um2 at scan area. The write path loses
121 flops (addresses, enables and row registers of half as many macros), about
44 um2 at scan area, and the level's synthesis will give the real figure.

===============================  ======================  ======================
Figure                           Release 1.4             Release 1.8
===============================  ======================  ======================
macros (um2 each)                20 x 702.2, 2 x 361.2   10 x 1,404.5, 2 x 361.2
macro area (um2)                 14,767.1                14,767.1
halo area (um2)                  2,356                   2,152
standard cell region (um2)       29,854                  30,058
cells over that region           24.3%                   24.1%
starting utilization             46.1%                   46.1%
signal pins on a macro edge      139 on 42.0 um          267 on 84.0 um
pins per um of macro edge        3.31                    3.18
buffer channels                  8 of 42.0 um            4 of 84.0 um
pins into each buffer channel    278 (6.6 per um)        534 (6.4 per um)
===============================  ======================  ======================

A 256x128 has the area of two 256x64, and the macro area and the starting
utilization stay as they were. Fewer and taller macros take less halo, which
gives the standard cells about 200 um2 more. The pins keep their 0.288 um
pitch, and each channel carries twice the pins over twice the length, 2,136
into the buffer channels in all against 2,224.

19.6 Power grid and clock tree
------------------------------

The grid is that of section 8, with release 1.4's M8 and M9 mesh and the M5
straps over the macros, joined by vias to their M4 supply stripes. The
256x128 carries these stripes at the 256x64's pitch over twice the height
(109 VDD and 110 VSS against 55 and 55). Over each 256x128 about 3.3 straps
of a supply cross about 33 M8 stripes of the same supply, which gives about
107 single-cut stacks of each supply against 54 over a 256x64. Its budget
of 10 mW is twice the 256x64's 5 mW, and the current per stack and per unit
of macro area stays that of release 1.4.

The macro clock branch is release 1.4's (sections 7.2 and 15.4), with a
BUFx16f beside the ``clk`` port, a BUFx16f hub at the centre of the clock
pins, one BUFx16f for each column of pins and each macro's gate beside its
pin, sized from ICGx3 to ICGx5 toward a lead of 45 ps at SS. It drives 12
gates, 10 on the large macros and 2 on the queue, in place of 22. The clock
pin of a 256x128 sits at the north end of its pin edge, 83.58 um above its
south edge, and the pins stand at y = 96.5 and 182.9 um in the array,
182.9 um in the table and 27.9 um at the queue. They keep release 1.4's six
columns (x near 74, 88, 132, 146, 182 and 196 um), two gates to a column,
and the hub comes near (136, 128) um. The skew budget of section 7.2 keeps
10 ps under the 80 ps limit. The register trees and the chain order are
those of section 7, and the hold margins release 1.6's (section 17.4).

19.7 Power and IR drop
----------------------

The locked limits take 10 mW for each active 256x128 macro, the energy of two
256x64 words an access, and 3 mW for each queue macro. The twelve come to
106 mW, release 1.4's macro total of section 8, in the IR analysis at the
typical corner. With the current per stack unchanged, the drop is expected
near release 1.4's 1.48% (run F15, section 17.4), under the 2.5% limit.

The kit's Liberty views of the two macros compare as in the following table.

===================================  ===================  ===================
Figure                               ``fakeram_256x64``   ``fakeram_256x128``
===================================  ===================  ===================
word                                 64 bits              128 bits
area                                 687.971 um2          1,375.941 um2
clock pin capacitance                25 fF                25 fF
other input pin capacitance          5 fF                 5 fF
clock to ``rd_out``, all points      218 ps               218 ps
``rd_out`` transition, 5 to 500 fF   9 to 227 ps          9 to 227 ps
setup and hold of all inputs         50 ps                50 ps
minimum clock period                 157 ps               157 ps
clock pin energy, each edge          1.345 pJ             1.345 pJ
input pin energy, each change        0.013 pJ             0.013 pJ
leakage                              128.9 uW             128.9 uW
===================================  ===================  ===================

The Liberty gives the 256x128 the same timing and the same energy per access
as the 256x64, and only the word and the area differ. The
``fakeram7_128x64`` view carries the same figures. A real macro with twice
the word width would take more energy and time per access than the narrow
one, and the view favours the 256x128. At release 1.4's enable shares
(section 15.1) the ten macros would take about 23 mW less clock-pin power
than the twenty they replace, by the view, and that part of any saving in
the workload power is not real. The macros' share of the power and the
timing of the macro paths are therefore estimates, and the level's record
gives them apart from the cells' figures.

19.8 Scan
---------

The macros are not on the chains. Their inputs come from functional flops
(chip and write enables, addresses and write words) that are scan flops on
the chains, and their read data goes only to functional flops. In shift,
``scan_en`` opens each macro's gate through its test enable, and the 12
macros are clocked at each edge and may be written with whatever the chains
hold, which no test depends on. The shift mode's timing covers the paths into
the macros at 5 ns, and the first capture follows the chip enable that the
shift left in its register (section 15.2).

19.9 Targets
------------

The level's configuration holds the locked limits (setup and hold at SS and
FF in both modes, the port budgets, IR drop, layers, throughput and a die
area of at most 50,000 um2) and the goals of the following table.

The power goal is release 1.6's figure. By the kit's views the ten macros
take about 23 mW less than the twenty they replace (section 19.7), so the
level's record gives the cells' power apart, beside release 1.4's.

=====================================  =====================  ======================
Figure                                 Goal                   Source
=====================================  =====================  ======================
workload power                         at most 195 mW         release 1.6
cell area, spares included             at most 8,150 um2      release 1.6
setup slack at SS                      at least 0.085 ns      release 1.4
hold slack                             at least 0             release 1.4
drain wait with ``dst_tready`` high    at most 8 cycles       section 13
ports, pin shapes, pin order, outline  frozen                 release 1.4's slot
=====================================  =====================  ======================

The spare cells follow release 1.6's rule (section 17.5), with the same
clusters on a lattice of 10 columns and 7 rows over release 1.4's core, about
1% of the cells, and clusters added until each kind lies within about 25 um
of any point of the core. The own checks hold the 16 scan chains with their
shift simulation, the hold buffers to 2,000, the skew over every sink to
80 ps with the macro lead, the SLVT share to 32%, the three manufacturability
rules, the four-state reset check, the spare set and the floorplan check
(macro groups, orientations and facing pairs of section 19.5, release 1.4's
outline at 46% starting utilization, pin sides and keep-out). Three planted faults in
the pair logic (a half word from the open row, a deferred word at the wrong
row and a stale half in the open row) must each fail the testbench.

20 Releases 1.7.1 and 1.8.1, guarded clear
==========================================

Releases 1.7.1 and 1.8.1 keep a clear of VALID in LAST_ERROR from hiding an
errored update that software has not read (section 18.1). The chip top has
frozen release 1.7's base layers, and release 1.8 is laid out, so both
changes are made in metal alone with the spare cells that the releases
hold, every cell in its place and none added, removed, resized or moved.
They are built on levels of their own (``make LEVEL=clear_guard`` on
release 1.7's routed database and ``make LEVEL=wide_guard`` on release
1.8's, signed off with ``signoff/gcr_packer_clear_guard.toml`` and
``signoff/gcr_packer_wide_guard.toml``). The RTL, model and testbench change
is ``eco/clear_guard.patch``, applied after the patches of each release, so
``make LEVEL=error_clear`` and ``make LEVEL=wide_sram`` still rebuild
releases 1.7 and 1.8 byte for byte. Every release's shift mode also times
``scan_en`` (section 20.8).

20.1 Function
-------------

The register flop ``read_request`` takes a read of LAST_ERROR whose AR is
taken at the ``reg_clk`` edge R and, like ``clear_request``, holds it for
one ``reg_clk`` cycle. The core flop ``read_armed`` loads its inverse at
every ``clk`` edge, so ``read_first = read_request & read_armed`` is true
only before the first ``clk`` edge after R. The core flop ``error_unread``
is set by every counted errored update (outside the core reset), and at the
edge R + T it takes ``error_delayed``, a copy of the errored update counted
at R itself. That update is not in the read, which returns LAST_ERROR as it
stood just before R. The clear is blocked by ``clear_blocked =
read_first ? error_delayed : error_unread`` and acts only while it is 0,
with the priority of section 18.1 otherwise unchanged. A read whose AR is
taken at E therefore counts as the last read, and then only an update
counted at E blocks the clear. The core reset clears ``error_unread``. The
register reset clears the request and never sets it, so it neither takes a
read nor touches the flag. A core reset leaves no read behind, so every
update counted after it blocks a clear until software reads LAST_ERROR.

20.2 Nets that the changes tap
------------------------------

Each tapped net was found by comparing net functions of the routed netlist
with the patched synthesis under random patterns that lean towards the
read of word 0x00E (``scripts/match_nets.py``), and the equivalence checks
prove the result. A net that only buffers and inverters lead to from a
register is preferred, since a match under random patterns can hide a rare
term, and so is a net with no wiring above M6, since a touched net is routed
again on M2 to M6 alone. The core reset of the unit is the register
``control_reset``, reached through such a chain. Release 1.7 has a net for the decode of word 0x00E and
for the AR handshake, while release 1.8's synthesis has neither, so its
change decodes the address bits itself. The following table lists the nets
(an inverted net carries the complement).

=================================  ==============================  ==============================
Function                           Net of release 1.7              Net of release 1.8
=================================  ==============================  ==============================
AR handshake taken                 ``u_registers._0773_``, inv.    ``u_registers._0728_``
read address word 0x00E            ``u_registers._0776_``, inv.    none
read address bits 11 and 10        none                            ``net6220``, ``net6219``
read address bits 9 to 3           none                            ``net6228`` down to ``net6222``
read address bit 2                 none                            ``u_registers._0686_``, inv.
no scan enable, no register reset  ``ec_request_enable``           none
register reset of the unit         none                            ``net8371``
errored update, core not in reset  ``u_registers._0658_``          ``u_registers._0642_``
core reset of the unit             ``net27``, inv.                 ``net16``, inv.
VALID                              ``u_registers._1563_``          ``u_registers._0365_``, inv.
VALID, not cleared                 ``ec_valid_kept``               none
VALID's next state                 none                            ``u_registers._1549_``
=================================  ==============================  ==============================

One pin moves in each release. In release 1.7 input A2 of the AND-OR
``u_registers._2880_`` that forms VALID's next state leaves
``ec_valid_kept`` (VALID AND NOT the clear, release 1.7's own gate) for
``cg_valid_kept``, which ORs in VALID AND ``clear_blocked``. In release 1.8
the D pin of ``u_registers.last_error_valid$_SDFFE_PP0P_`` leaves the
synthesized next state for ``cg_valid_next``, which ORs in VALID AND the
flag's own next term (``clear_blocked`` outside the core reset, or an
errored update, which sets VALID anyway).

20.3 Gates in spare cells
-------------------------

``eco/clear_guard_spares.txt`` and ``eco/wide_guard_spares.txt`` list the
gates, and ``scripts/spare_patch.py`` gives each the nearest free spare of
its kind, in the table's order. Release 1.7.1 takes 16 of the 472 spares
that release 1.7 left free, and release 1.8.1 takes 27 of release 1.8's 504,
of which ten decode the read address. In release 1.8.1 the four flops and
their scan muxes are held to clusters beside the register unit (``at=`` in
the table), so that their chain links stay short.

=================  ======================  ======================
Kind               Release 1.7.1           Release 1.8.1
=================  ======================  ======================
flop               4                       4
mux (AO22)         5                       5
nor                2                       7
nand               0                       4
andor (AO21)       2                       3
inv                3                       4
clusters           r4 to r6, c6 to c8      r4 to r6, c3 to c7
=================  ======================  ======================

Each flop's D comes through a scan mux (``scan_en`` AND the previous chain
element, OR the functional term AND NOT ``scan_en``), and the functional
term of ``read_request`` holds the register reset, as for
``clear_request``. The guard's mux is one AO22 on the flops' inverted
outputs, and one inverter gives ``clear_blocked``.

20.4 Clocks, resets and scan
----------------------------

Every flop ties its reset and set pins high, so sign-off sees no recovery
or removal check. ``read_request``'s clock pin moves to the nearest
``reg_clk`` leaf, and the three core flops keep their ``clk`` leaves. Each
flop joins the nearest chain link between two flops of its own clock. In
release 1.8.1 that includes links between bus bits and links through hold
buffers (``--all-links``), which release 1.7's map did not take. The
following table gives the links.

========  =================  ==========================================================
Release   Flop               Chain, between
========  =================  ==========================================================
1.7.1     ``read_request``   12, ``u_registers.rdata_q[11]`` and ``rdata_q[13]``
1.7.1     ``read_armed``     9, ``u_assembler.gen_row_zero[1].stored[485]`` and ``[491]``
1.7.1     ``error_delayed``  12, ``u_assembler.merge_data[7][22]`` and ``open_row[471]``
1.7.1     ``error_unread``   9, ``u_assembler.merge_data[5][5]`` and ``open_row[345]``
1.8.1     ``read_request``   10, ``u_registers.page_base[14]`` and ``page_base[12]``
1.8.1     ``read_armed``     10, ``u_registers.count_high[4][5]`` and ``count_high[2][5]``
1.8.1     ``error_delayed``  5, ``u_planner.raw_write_pointer[1]`` and ``return_valid``
1.8.1     ``error_unread``   11, ``u_assembler.merge_data[2][45]`` and ``merge_data[2][44]``
========  =================  ==========================================================

20.5 Equivalence and the frozen layouts
---------------------------------------

The four flops take the instance names that synthesis gives their
registers (``u_registers.read_request$_SDFF_PP0_``,
``u_registers.read_armed$_DFF_P_``, ``u_registers.error_delayed$_SDFF_PP0_``
and ``u_registers.error_unread$_SDFFE_PP0P_``), which sign-off's equivalence
pairs by name, and each rename counts as one cell added and one removed.
``[frozen]`` compares each layout with the final DEF of the release that it
mends and keeps the base layers, the ports, pin shapes, pin order, outline
and the layers V6 to M9.

20.6 Masks
----------

The touched nets are routed on M2 to M6 among all other wiring held as
fixed shapes. Release 1.7.1 reroutes 43 nets (16 new, 27 of release 1.7
that gain or lose a pin) and release 1.8.1 69 (27 new, 42 of release 1.8).
Shapes change on M1 (via pads at cell pins), M2 to M6 and V1 to V5, and M7
to M9, V6 to V8 and every base layer keep the masks of the release that is
mended. Each level hands off that release's LEF and pin table, since its own
abstract has the same outline and pins.

20.7 Timing of the new paths
----------------------------

The new core paths run from ``read_request`` (``reg_clk``) and the core
flops through the guard into VALID's next state within one ``clk`` period,
and the read decode reaches ``read_request`` within one ``reg_clk`` period
from the port. The router's extraction of the ECO layouts gives the
following worst slacks through the new nets (ps), with the worst slew.

=======  =========  ========  ========  ========  ================
Release  SS setup   SS hold   FF hold   Slew ps   Nets
=======  =========  ========  ========  ========  ================
1.7.1    217.3      52.1      21.3      148.3     16 new nets
1.8.1    255.6      83.8      32.5      186.6     27 new nets
=======  =========  ========  ========  ========  ================

No hold cell is needed. The worst hold in release 1.7.1 is the scan path
out of ``read_armed`` into its chain neighbour, and in release 1.8.1 the scan
mux into ``error_unread``.

20.8 Scan enable in the shift mode
----------------------------------

The shift SDCs leave ``scan_en`` free, with the input delay of every scan
port (0 to 2.5 ns from the mean clock arrival), and hold only ``scan_mode``
at 1. The shift mode then times ``scan_en``'s tree to the SE pins of the
scan flops, to the scan muxes of the spare flops in use and to the test
enable of every clock gate, at SS and FF on extracted parasitics, and the
hand-off shift SDC lets the chip top time its driver into the pin. The flow
SDC already gave ``scan_en`` no case analysis, no outside delay and one
``clk`` period, so its tree was repaired for hold and for a far tighter
setup than the shift mode's, and no layout changes.

20.9 Targets
------------

Each level holds the locked limits of the release that it mends and that
release's goals, with no cell added, removed (the four renamed flops
aside), resized or moved, and at most 43 or 69 nets rerouted. The own
checks are those of the mended release on the ECO layout, with the used
flops on the chains and the spare report of the used and remaining spares.
