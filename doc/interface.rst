.. -----------------------------------------------------------------------------
.. interface.rst: ports, formats and registers of gcr_packer
.. -----------------------------------------------------------------------------

=======================
gcr_packer interface
=======================

1 Function at the ports
=======================

The block packs the live compressed units of victim segments into 16 KiB
flash pages. Firmware loads the 4,096 unit lengths of a segment on the length
port (``len_``), writes the segment's parameters and START on the register
port (``axil_``), and the channel hub sends the live units on the source
stream (``src_``) in slot order. Every closed page leaves on the destination
stream (``dst_``) as 256 beats with a 16-byte header, and every live unit gives
one mapping update on the mapping port (``map_``). Segments follow each other
with no gap, and a page can hold units of several segments.

2 Clocks and ports
==================

2.1 Clocks
----------

The block has two clocks, which the following table lists.

============  ============  =================================================
Clock         Period        Use
============  ============  =================================================
``clk``       0.937 ns      every port except ``axil_``
``reg_clk``   2 x ``clk``   ``axil_`` port and registers
============  ============  =================================================

``reg_clk`` is ``clk`` divided by two in the chip. Every rising edge of
``reg_clk`` coincides with a rising edge of ``clk``, so signals between the
two domains are ordinary synchronous paths. In the shift mode both clocks
run at 5.0 ns.

2.2 Ports
---------

Budgets are the input or output delay taken outside the block, counted from
the mean clock arrival at the port registers. An interface's budget also
applies to its handshake signal in the other direction. Every input is driven
by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. In the shift mode
every port has a budget of 2.5 ns.

The clock, reset and scan ports are these.

===============  =====  =====  ===========  ==================
Port             Dir    Width  Clock        Budget
===============  =====  =====  ===========  ==================
``clk``          in     1      core clock
``rst_n``        in     1      ``clk``      asynchronous
``reg_clk``      in     1      register
``reg_rst_n``    in     1      ``reg_clk``  asynchronous
``scan_en``      in     1      shift        2.5 ns, 0 in func
``scan_mode``    in     1      shift        static
``scan_in``      in     16     shift        2.5 ns
``scan_out``     out    16     shift        2.5 ns
===============  =====  =====  ===========  ==================

Both resets are active low. ``scan_en`` is held at 0 in functional operation
and timed in the shift mode, where its change between shift and capture
reaches every scan flop and clock gate. ``scan_mode`` is 1 in shift and
capture and 0 in functional operation, and none of its paths is timed. With
``scan_mode`` at 1 each reset synchronizer is bypassed, so ``rst_n`` and
``reg_rst_n`` reset their domains directly, and the tester holds both reset
pins high in shift and capture unless it means to reset. ``scan_out`` is 0 in
the RTL and is driven by the chains once they are stitched.

The source stream (AXI4-Stream, input) has these ports.

===============  =====  =====  =======  ========
Port             Dir    Width  Clock    Budget
===============  =====  =====  =======  ========
``src_tdata``    in     512    ``clk``  470 ps
``src_tkeep``    in     64     ``clk``  470 ps
``src_tlast``    in     1      ``clk``  470 ps
``src_tvalid``   in     1      ``clk``  470 ps
``src_tready``   out    1      ``clk``  470 ps
===============  =====  =====  =======  ========

The destination stream (AXI4-Stream, output) has these ports.

===============  =====  =====  =======  ========
Port             Dir    Width  Clock    Budget
===============  =====  =====  =======  ========
``dst_tdata``    out    512    ``clk``  420 ps
``dst_tkeep``    out    64     ``clk``  420 ps
``dst_tlast``    out    1      ``clk``  420 ps
``dst_tvalid``   out    1      ``clk``  420 ps
``dst_tready``   in     1      ``clk``  420 ps
===============  =====  =====  =======  ========

The length-load and mapping ports (valid/ready) are these.

===============  =====  =====  =======  ========
Port             Dir    Width  Clock    Budget
===============  =====  =====  =======  ========
``len_data``     in     128    ``clk``  330 ps
``len_valid``    in     1      ``clk``  330 ps
``len_ready``    out    1      ``clk``  330 ps
``map_data``     out    64     ``clk``  375 ps
``map_valid``    out    1      ``clk``  375 ps
``map_ready``    in     1      ``clk``  375 ps
===============  =====  =====  =======  ========

The register port is a 32-bit AXI4-Lite slave with these ports, all with a
budget of 940 ps.

================  =====  =====  ===========
Port              Dir    Width  Clock
================  =====  =====  ===========
``axil_awaddr``   in     12     ``reg_clk``
``axil_awvalid``  in     1      ``reg_clk``
``axil_awready``  out    1      ``reg_clk``
``axil_wdata``    in     32     ``reg_clk``
``axil_wstrb``    in     4      ``reg_clk``
``axil_wvalid``   in     1      ``reg_clk``
``axil_wready``   out    1      ``reg_clk``
``axil_bresp``    out    2      ``reg_clk``
``axil_bvalid``   out    1      ``reg_clk``
``axil_bready``   in     1      ``reg_clk``
``axil_araddr``   in     12     ``reg_clk``
``axil_arvalid``  in     1      ``reg_clk``
``axil_arready``  out    1      ``reg_clk``
``axil_rdata``    out    32     ``reg_clk``
``axil_rresp``    out    2      ``reg_clk``
``axil_rvalid``   out    1      ``reg_clk``
``axil_rready``   in     1      ``reg_clk``
================  =====  =====  ===========

Every output is a constant or comes from a register, or from a register
through the gate that holds ready and valid low in reset. Every handshake
follows the AXI rule that a valid, once high, stays high with stable data
until the transfer.

2.3 Pin order
-------------

The pins lie on the edges given below. No pin lies within 30 um of the
north-east corner on the north or the east edge, because that corner holds
the fuse keep-out.

=====  ===================================================================
Edge   Pins, in order
=====  ===================================================================
West   from south to north: ``src_tlast``, ``src_tvalid``, ``src_tready``,
       then ``src_`` byte lanes 0 to 63
East   from south to north: ``dst_tlast``, ``dst_tvalid``, ``dst_tready``,
       then ``dst_`` byte lanes 0 to 63
North  from west to east: ``len_data`` bit 0 to 127, ``len_valid``,
       ``len_ready``, ``reg_clk``, ``reg_rst_n``, then the ``axil_``
       channels AW, W, B, AR and R, each from bit 0 up
South  from west to east: ``map_data`` bit 0 to 63, ``map_valid``,
       ``map_ready``, ``scan_in`` bit 0 to 15, ``scan_en``, ``rst_n`` and
       ``clk`` at the middle of the edge, ``scan_mode``, then ``scan_out``
       bit 0 to 15
=====  ===================================================================

Byte lane b of a stream is ``tdata[8b+7:8b]`` followed by ``tkeep[b]``, from
south to north. Lane b of ``src_`` and lane b of ``dst_`` sit at the same
height, and every lane lies south of the keep-out's 30 um clearance on the
east edge.

3 Length load
=============

One 128-bit transfer on ``len_`` carries one window of 8 slots. The length of
slot 8w + k of a segment is ``len_data[16k+15:16k]``, for window w (0 to 511)
and k (0 to 7). A length of 0 marks a dead slot. Transfers come in slot
order, 512 for each segment, segment after segment, with no header or gap.
After a core reset the next transfer is window 0 of the next segment to be
started.

The block stores lengths in a ring of 512 windows behind a two-window input
buffer. ``len_ready`` comes from a register and is low only while that buffer
is full, and in reset. The buffer moves a window into the ring while the ring
holds fewer than 512 windows that the planner has not read, so up to 514
windows can be accepted ahead of the planner. A segment's lengths can
therefore be loaded before its START, as far as the windows already planned
allow.

A live length below 4, or above the unit size of its segment (4,096 or
16,384 bytes), sets the unit's length error. Such a unit is planned with
min(L, unit size) bytes, called its planned length.

4 Source stream
===============

4.1 Beats
---------

Every live unit starts on a fresh beat. A unit of planned length L takes
ceil(L/64) beats, with ``src_tlast`` on its last beat. Byte b of a beat is
``src_tdata[8b+7:8b]``, and the unit's bytes run from byte 0 of its first
beat. On the last beat ``src_tkeep`` must have exactly its lowest r bits set,
where r is L mod 64, or 64 when L mod 64 is 0. ``src_tkeep`` on other beats is
not checked, and it never masks data. Bytes of the last beat beyond the
unit's length are discarded.

``src_tready`` comes from a register. It is low while the block has no
planned unit to receive, so a beat is taken only for a unit that the planner
has issued.

4.2 Early and late tlast
------------------------

A unit ends at its ``src_tlast`` or at its planned length, whichever comes
first. The following table gives the cases. Each case other than the first
sets the unit's length error, and in each the unit fills exactly its planned
bytes, so no later unit moves.

+------------------------------------+------------------------------------------------+
| Case                               | What the block does                            |
+====================================+================================================+
| ``tlast`` on the planned last beat | Normal. ``tkeep`` is checked as in section     |
|                                    | 4.1.                                           |
+------------------------------------+------------------------------------------------+
| ``tlast`` before the planned last  | The bytes of the ``tlast`` beat are placed as  |
| beat (early)                       | received. The remaining planned bytes are      |
|                                    | written as zeros, one beat a cycle, while      |
|                                    | ``src_tready`` is low.                         |
+------------------------------------+------------------------------------------------+
| no ``tlast`` on the planned last   | The beats after the planned last beat, up to   |
| beat (late)                        | and including the beat with ``tlast``, are     |
|                                    | taken and dropped.                             |
+------------------------------------+------------------------------------------------+
| wrong ``tkeep`` on the planned     | The bytes are placed as received.              |
| last beat                          |                                                |
+------------------------------------+------------------------------------------------+

4.3 CRC
-------

The last 4 bytes of every unit are the CRC-32 of the bytes before them, least
significant byte first, computed as the Ethernet frame check sequence
(Ethernet receive study notes, section 2.1). The polynomial is 04C11DB7 in
reflected form (EDB88320), with the register preset to FFFFFFFF and inverted
at the end. The block runs the CRC over all L bytes of the unit as placed,
zero fill included, and the unit is good when the result after the final
inversion is 2144DF1C (the register before inversion holds DEBB20E3). A unit
with a planned length below 4 has no CRC check and reports a CRC error of 0.
The verdict never stalls the stream.

5 Destination pages
===================

5.1 Page format
---------------

A page is 16,384 bytes, a 16-byte header followed by 16,368 payload bytes.
Units are placed in slot order at consecutive page bytes, segment after
segment. A unit that reaches the page end continues at byte 16 of the next
page. A 16,384-byte unit that starts with fewer than 16 bytes left in its
page crosses two page ends, and the middle page then holds only that unit's
bytes.

A page closes when its payload is full or when a FLUSH reaches it. A flushed
page has zeros after its payload. Either way the page leaves on ``dst_`` as
256 beats, in the order in which pages close, with every ``dst_tkeep`` bit
set and ``dst_tlast`` on beat 255. Byte b of beat k is page byte 64k + b, so
beat 0 carries the header in bytes 0 to 15.

5.2 Page header
---------------

The header is little-endian and modeled on the receive-ring header of the
RTL8019AS notes (how a packet is received, part 1). Its bytes are listed
below.

========  ================================================================
Bytes     Field
========  ================================================================
0         status, bits in the next table
1         0
2 to 3    number of units whose first byte lies in this page
4 to 5    page byte offset of the first unit that starts in this page, or
          FFFF when no unit starts in it
6 to 7    payload byte count (16,368 unless flushed)
8 to 11   page number (bits 31 to 20 are 0)
12 to 15  SEGMENT_ID of the segment that owns page byte 16
========  ================================================================

The status byte has these bits. A unit counts in the page where its last
byte lies.

=====  =====================================================================
Bit    Set when
=====  =====================================================================
0      no unit that ends in this page has a CRC or length error (also when
       none ends in it)
1      a unit that ends in this page has a CRC error
2      a unit that ends in this page has a length error
3      page byte 16 belongs to a unit that started in an earlier page
4      the page was closed by FLUSH
7:5    0
=====  =====================================================================

5.3 Page numbering
------------------

The open page is the page that receives the next planned byte. Its number is
20 bits wide and wraps. It advances by one at every page end and at every
FLUSH that closes a page. When the first window of a segment is planned while
the open page holds no payload, the open page takes that segment's
PAGE_BASE. This is the case after a core reset, after a FLUSH that closed a
page, and after a page that filled exactly at a unit's end. Otherwise
numbering continues from the previous segment, so a page shared by two
segments has one number.

6 Mapping updates
=================

The block sends one 64-bit update on ``map_`` for every live unit, in slot
order and segment order, after the unit's CRC verdict. Counting the
acceptance of the unit's last source beat as edge 0 (its last planned beat,
or the last zero-fill beat after an early ``tlast``), ``map_valid`` rises
after edge 7 when no update waits ahead of it, so the update can be
transferred from edge 8. A write to the queue that takes the cycle of its
fetch delays this by one edge. While updates wait and ``map_ready`` is high,
``map_valid`` stays high. The fields of an update are these.

=======  ===================  ===============================================
Bits     Field                Value
=======  ===================  ===============================================
11:0     slot                 slot index within the segment
25:12    offset               page byte offset of the unit's first byte
                              (16 to 16,383)
45:26    page                 page number of the unit's first byte
60:46    length               planned length (1 to 16,384)
61       segment parity       number of earlier segments since the core
                              reset with at least one live unit, mod 2
62       CRC error            the CRC check failed
63       length error         any case of sections 3 and 4.2
=======  ===================  ===============================================

A unit is split across a page end when offset + length exceeds 16,384. A unit
that ends exactly on a page end is not split.

At most 256 units are issued ahead of the last update transferred on
``map_``. ``map_ready`` must not wait for ``dst_``, because a page can hold
more units than the 256 updates that the queue holds.

7 Registers
===========

7.1 Access
----------

The slave takes one write and one read at a time. AW and W can arrive in
either order or together. The write takes effect at the ``reg_clk`` edge at
which the later of the two is taken, and ``axil_bvalid`` rises after that
edge. A read returns the values as they were just before the edge at which AR
is taken, and ``axil_rvalid`` rises after that edge. Address bits 1 and 0 are
ignored, and a byte with its ``axil_wstrb`` bit at 0 is not written.
Addresses not in the map read 0, and writes to them or to read-only fields
are ignored. Every response is OKAY except the command cases of section 7.3,
which give SLVERR.

The register map is given in the following table. Counters are 32 bits wide,
wrap, and are cleared only by the core reset. UNITS_MOVED, CRC_ERRORS and
LENGTH_ERRORS count an update at the ``clk`` edge after the one at which it
is transferred on ``map_``. STATUS bits 0 to 2 and the registers from 0x020
come from the core and show their reset values while the core is in reset.

======  =============  ======  ==========  ==================================
Offset  Name           Access  Reset       Fields
======  =============  ======  ==========  ==================================
0x000   ID             RO      0x47435202  block identifier, bits 7:0 the
                                           revision (0x02, changed in release
                                           1.7)
0x004   CONTROL        WO      0           bit 0 START, bit 1 FLUSH, issued by
                                           writing 1, reads 0
0x008   STATUS         RO      0x00000004  bit 0 ACTIVE, bit 1 START_PENDING,
                                           bit 2 IDLE, bit 8 CORE_RESET_SEEN
                                           (W1C), bit 9 CORE_IN_RESET
0x00C   UNIT_SIZE      RW      0           bit 0: 0 for 4 KiB, 1 for 16 KiB
0x010   PAGE_BASE      RW      0           bits 19:0
0x014   SEGMENT_ID     RW      0           bits 31:0
0x020   SEGMENTS_DONE  RO      0           segments fully planned
                                           (section 7.2)
0x024   PAGES_CLOSED   RO      0           pages closed, full or flushed
                                           (a page is counted before its
                                           beat 0 is shown on ``dst_``)
0x028   UNITS_MOVED    RO      0           mapping updates sent
0x02C   CRC_ERRORS     RO      0           updates sent with bit 62 set
0x030   LENGTH_ERRORS  RO      0           updates sent with bit 63 set
0x034   OPEN_PAGE      RO      0           bits 19:0, number of the open page
0x038   LAST_ERROR     RO      0           bits 11:0 SLOT, bit 12 CRC, bit 13
                                           LENGTH, bit 14 PARITY, bit 31
                                           VALID (W1C), added in release 1.1
                                           and changed in releases 1.7 and
                                           1.7.1
======  =============  ======  ==========  ==================================

LAST_ERROR describes the latest update sent with bit 62 or 63 set, so that a
failed unit can be read again from the victim without a search of the
mapping stream. At the ``clk`` edge at which CRC_ERRORS or LENGTH_ERRORS
counts such an update, SLOT, CRC, LENGTH and PARITY take its bits 11:0, 62,
63 and 61, and VALID is set.

Software clears VALID by a write with ``axil_wstrb[3]`` set and
``axil_wdata[31]`` at 1. The write is answered OKAY, SLOT, CRC, LENGTH and
PARITY keep their values, and the other bits of the write are ignored. A
write with ``axil_wstrb[3]`` or ``axil_wdata[31]`` at 0 changes nothing.
VALID clears at the ``clk`` edge one ``clk`` period after the ``reg_clk`` edge
at which the write takes effect, half-way to the next ``reg_clk`` edge. In
releases 1.7.1 and 1.8.1 the clear acts only when no errored update has been
counted at or after the edge at which the AR of the last read of LAST_ERROR
was taken, so an error that software has not read keeps VALID at 1. After a
clear that acts, a read whose AR is taken at the next ``reg_clk`` edge returns
VALID 0 unless an errored update is counted at the clear's own edge. Section
10 gives the outcome when a clear and an errored update meet. Each write
clears VALID once, also when two such writes follow back to back.

The core reset clears all of LAST_ERROR. A clear written while CORE_IN_RESET
is 1 is answered OKAY and has no effect. The register reset alone leaves
LAST_ERROR and issues no clear, in the same way as it issues no START or
FLUSH. Like a command (section 7.3), a clear that takes effect at the edge
at which the register domain's synchronized reset rises is issued.

The STATUS bits mean the following.

==================  =========================================================
Bit                 Meaning
==================  =========================================================
ACTIVE              the planner holds one or two taken segments that
                    are not yet fully planned
START_PENDING       a START waits to be taken by the planner
IDLE                1 while the core is in reset, otherwise 1 when
                    ACTIVE is 0, no START is pending, the planner holds
                    no window, unit
                    or FLUSH, every planned unit's update has been sent,
                    and no beat, zero fill or closed page is in the
                    datapath (the open page may hold payload)
CORE_RESET_SEEN     set at every ``reg_clk`` edge at which the core is in
                    reset, cleared by writing 1 or by the register reset
CORE_IN_RESET       the core domain is in reset
==================  =========================================================

7.2 Segment parameters
----------------------

UNIT_SIZE, PAGE_BASE and SEGMENT_ID are captured when a START is accepted, so
firmware can rewrite them for the next segment at once. A segment is always
4,096 slots.

The planner takes a pending START at once when it is not reading a segment,
and otherwise in the cycle in which it reads the last window of the active
segment. START_PENDING then clears, and ACTIVE stays 1, while that window is
still being planned, so the next START can be accepted at once. A segment is fully planned when the planner has given every live
unit of its last window a page, an offset and a queue entry. ACTIVE then
clears, unless a further segment has been taken, and SEGMENTS_DONE counts
it in the same cycle.

7.3 Commands
------------

A write of 1 to a CONTROL bit issues the command. START starts the next
segment, or queues it behind the active one. FLUSH closes the open page at
the first window boundary after the core sees it, pads it with zeros and sets
its status bit 4. The page then holds every unit planned before the FLUSH,
and the next unit starts at byte 16 of the next page. Where a FLUSH lands in
a running segment depends on the planner's progress, and it can be seen in
the flushed page's payload byte count and in the mapping updates. A flushed
page leaves on ``dst_`` once the source has sent every unit in it. There is
no abort command, and a core reset is the way to stop the block.

A write to CONTROL that sets a command bit gets SLVERR, and issues neither
command, in these cases:

* CORE_IN_RESET is 1 just before the edge at which the write takes effect.
* START is set and START_PENDING is 1 just before that edge.

A command that takes effect at edge 2 or 3 of a core reset (section 8) gets
OKAY and is discarded with the rest of the core state. A command that takes effect at the edge at which the register
domain's synchronized reset rises is issued, although its response is
dropped.

8 Resets
========

Each reset is synchronized in its own domain by two flops. Counting edge 1 as
the first edge of the domain's clock at which the pin is sampled low, a
transfer can still complete at edges 1 and 2. From edge 3 until the reset
ends, every ready and valid output of the domain is 0. Counting edge k as the
first edge at which the pin is sampled high again, the ready and valid
outputs can rise after edge k + 2, and the first transfer can complete at
edge k + 3. During a core reset CORE_IN_RESET reads 1 from edge 3 until edge
k + 2 of ``clk``. A pin that changes between edges can shift each of these by
one edge. The effects are
given in the following table.

+---------------------+----------------------+------------------------------------------------+
| Reset               | Minimum low          | Effect                                         |
+=====================+======================+================================================+
| ``rst_n`` alone     | 8 ``clk`` cycles     | Empties the planner, the length ring, both     |
|                     |                      | pages, the queue, the active and pending       |
|                     |                      | segments and any command not yet taken, and    |
|                     |                      | zeroes the counters, OPEN_PAGE and the segment |
|                     |                      | parity. An open ``dst_`` page stops without    |
|                     |                      | ``dst_tlast`` (the neighbours on ``src_``,     |
|                     |                      | ``dst_``, ``len_`` and ``map_`` share          |
|                     |                      | ``rst_n``). The register port keeps working,   |
|                     |                      | CORE_IN_RESET reads 1 and commands get SLVERR. |
+---------------------+----------------------+------------------------------------------------+
| ``reg_rst_n`` alone | 4 ``reg_clk`` cycles | Returns the register-domain registers to their |
|                     |                      | reset values and drops any AXI4-Lite response  |
|                     |                      | in progress. The active segment, a pending     |
|                     |                      | START and a FLUSH not yet taken go on, and no  |
|                     |                      | command is created.                            |
+---------------------+----------------------+------------------------------------------------+
| both                | as above             | Both effects. CORE_RESET_SEEN then reads 1 if  |
|                     |                      | CORE_IN_RESET is still 1 just before edge      |
|                     |                      | k + 3 of the register reset, and 0 otherwise.  |
+---------------------+----------------------+------------------------------------------------+

The minimum lengths are derived in the specification, section 4.2. The
``axil_`` master is reset with ``reg_rst_n``.

9 Throughput
============

While ``dst_tready`` is high and a closed page is waiting, the block sends one
beat a cycle, which is 64 bytes a cycle. It holds that rate with one live
64-byte unit per window, back-to-back segments and the next segment's lengths
loaded during the current one, with no stall from any neighbour. The source
then gives 255.75 beats a page, the length port one transfer a cycle and the
mapping port one update a cycle. ``src_tready`` drops for zero fill after an
early ``tlast``, while the planner waits for lengths or for ``map_ready``,
while the fill of a page has caught up with the drain of the same buffer, and
while a FLUSH waits for the previous page of its buffer to be sent.

After ``dst_tready`` has been low in the last six beats of a page, the next
beat can follow up to 8 cycles after ``dst_tready`` is high again, and
``src_tready`` drops until the page's last beat has been read (release 1.2,
specification section 13). In release 1.1 that wait could last until the
fill of the next page stopped by itself, up to about 250 cycles.

10 Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

+------------------------------------+------------------------------------------------------+
| Requests                           | Outcome                                              |
+====================================+======================================================+
| Length load and planner read of    | The planner wins and the window waits a cycle in the |
| one table pair (one table macro in | input buffer. ``len_ready`` drops for one cycle when |
| release 1.8)                       | a window arrives in the cycle of the conflict,       |
|                                    | because the buffer then fills. Load and read never   |
|                                    | touch the same window, so no length is lost or read  |
|                                    | before it is loaded.                                 |
+------------------------------------+------------------------------------------------------+
| Fill and drain of the page buffers | ``src_tready`` drops while the fill of a buffer      |
| at a page turn                     | waits for the drain of the page before in the same   |
|                                    | buffer (specification, section 2.5). A fill write    |
|                                    | goes first and a drain read waits for a cycle        |
|                                    | without one. No byte is lost or reordered, and with  |
|                                    | ``dst_tready`` held high the drain never waits.      |
|                                    | After back-pressure the drain waits at most 8        |
|                                    | cycles, and the fill waits for the drain instead.    |
+------------------------------------+------------------------------------------------------+
| FLUSH and the drain of the page    | The flushed page closes only after the page before   |
| before in the same buffer          | it in that buffer has been sent.                     |
+------------------------------------+------------------------------------------------------+
| Queue push and pop in one cycle    | Both are taken. ``map_valid`` does not drop while    |
|                                    | updates with their verdicts wait and ``map_ready``   |
|                                    | is high.                                             |
+------------------------------------+------------------------------------------------------+
| Register write and read of one     | The read returns the value before the write.         |
| address at one edge                |                                                      |
+------------------------------------+------------------------------------------------------+
| STATUS bit 8 set and cleared at    | Set wins.                                            |
| one edge                           |                                                      |
+------------------------------------+------------------------------------------------------+
| Clear of VALID in LAST_ERROR and   | The update wins when it is counted at the clear's    |
| an errored update                  | own ``clk`` edge or, in releases 1.7.1 and 1.8.1, at |
|                                    | any edge from the AR of the last read of LAST_ERROR  |
|                                    | to the write's ``reg_clk`` edge. VALID stays 1, and  |
|                                    | SLOT, CRC, LENGTH and PARITY take the newest         |
|                                    | update's values. An update counted one ``clk`` edge  |
|                                    | after the clear sets VALID again.                    |
+------------------------------------+------------------------------------------------------+
| AW before W, or W before AW        | Same result. The write takes effect when both have   |
|                                    | been taken.                                          |
+------------------------------------+------------------------------------------------------+
| Command while the core is in reset | SLVERR, and nothing is issued.                       |
+------------------------------------+------------------------------------------------------+
| Command at edge 2 or 3 of a core   | OKAY, and the command is discarded.                  |
| reset (section 8)                  |                                                      |
+------------------------------------+------------------------------------------------------+
| Core reset with a command not yet  | The command is discarded with the rest of the core   |
| taken                              | state.                                               |
+------------------------------------+------------------------------------------------------+
| Register reset with a command not  | The command goes on, and the reset creates none.     |
| yet taken                          |                                                      |
+------------------------------------+------------------------------------------------------+
| FLUSH with the open page empty, or | Nothing happens. A page that filled exactly was      |
| just after an exactly full page    | closed at once, so the open page is empty.           |
+------------------------------------+------------------------------------------------------+
| FLUSH while a FLUSH waits          | The two merge into one.                              |
+------------------------------------+------------------------------------------------------+
| START and FLUSH in one write       | The FLUSH is taken before the new segment's first    |
|                                    | window.                                              |
+------------------------------------+------------------------------------------------------+
| FLUSH and the next window at the   | The FLUSH is taken first.                            |
| planner                            |                                                      |
+------------------------------------+------------------------------------------------------+
| START while one is pending         | SLVERR, and nothing is issued.                       |
+------------------------------------+------------------------------------------------------+
| START before the segment's lengths | The segment becomes active, and the planner waits at |
| are loaded                         | each window until it is loaded.                      |
+------------------------------------+------------------------------------------------------+
