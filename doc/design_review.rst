.. -----------------------------------------------------------------------------
.. design_review.rst: review findings and their fixes
.. -----------------------------------------------------------------------------

==========================
gcr_packer design review
==========================

1 Findings
==========

The design was reviewed before design work by working concrete cases through
it, at limits, on errors and against the budgets. A second review, of the
rules that complete the design, found five more cases. The following table
gives each failing case, its severity, the fix now in the design (or the
reason for none) and the testbench run or sign-off check that covers it.
Testbench runs are named by their ``+test`` argument, and the results are kept
with the run records.

+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none            | Covered by               |
+=====+==========================================+==========+====================================+==========================+
| R1  | With 16-slot windows and one live        | serious  | W = 8, one window to a row of one  | ``+test=workload``,      |
|     | 64-byte unit per window, a segment moves |          | macro pair, with windows           | ``+test=segments``,      |
|     | 256 beats of data but needs 512 length   |          | alternating between the pairs so   | first synthesis run      |
|     | transfers, so the length port holds the  |          | loads overlap planning. The        |                          |
|     | rate to 32 bytes a cycle. A 16-slot row  |          | instance count is corrected from   |                          |
|     | also takes all four table macros and     |          | the first synthesis, with nothing  |                          |
|     | leaves none for the load.                |          | added.                             |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R2  | A page carries 16,368 payload bytes      | serious  | T is compared with E and E +       | ``+test=workload``       |
|     | (255.75 beats). One lost cycle at the    |          | 16,368 in one cycle, and beat 0    |                          |
|     | page-end re-plan and one at page turn    |          | leaves in the cycle after close.   |                          |
|     | give 257 or more cycles a page, 63.69    |          | The limit is 64.0 destination      |                          |
|     | payload bytes a cycle. The earlier limit |          | bytes a cycle over a continuous    |                          |
|     | also counted the header as payload and   |          | run of many pages.                 |                          |
|     | was measured on single-segment bursts.   |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R3  | A unit at page offset 1,250 has a        | serious  | Per-lane row addresses, a 5-edge   | 6-cycle assertion in the |
|     | rotation of 34 bytes, so lane 4 takes    |          | path with the classification made  | RTL,                     |
|     | bytes of rows 19 and 20 on every beat. A |          | from the descriptor ahead of the   | ``+test=random_4k``,     |
|     | single-port macro cannot write both, and |          | beat, and the boundary lane's      | ``+test=random_16k``     |
|     | a whole-row image lands the second row   |          | incomplete word kept in flops and  |                          |
|     | at edge 7, past the 6-cycle bound.       |          | written by edge 6.                 |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R4  | At one live 64-byte unit per window,     | serious  | The verdict, partial last beat     | ``+test=crc_errors``     |
|     | every fourth page ends exactly on a      |          | included, is registered by edge 6  |                          |
|     | unit's last byte. A verdict at edge 8 to |          | after the unit's last beat, and    |                          |
|     | 10 comes after the header at edge 7, so  |          | the drain starts in the cycle      |                          |
|     | the header reports a bad unit as good,   |          | after close.                       |                          |
|     | or the drain waits and the rate falls    |          |                                    |                          |
|     | below 64 bytes a cycle.                  |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R5  | With 4,096-byte units, slot 1,022 ends   | serious  | A unit is split only where p_i < E | ``+test=page_splits``,   |
|     | exactly at the end of the 256th page.    |          | < p_i + L_i. A unit that ends at E | ``+test=workload``       |
|     | Splitting the first unit whose end       |          | closes the page unsplit, and the   |                          |
|     | passes E either splits slot 1,023 with 0 |          | next page has status bit 3 clear   |                          |
|     | bytes, at an offset of 16,384 that       |          | and its first unit at 16.          |                          |
|     | overflows the 14-bit field, or marks     |          |                                    |                          |
|     | slot 1,022 as split. Both corrupt the    |          |                                    |                          |
|     | header and the update.                   |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R6  | With the START toggle at 1, a register   | serious  | The core's last-seen copy loads    | ``+test=resets``,        |
|     | reset returns it to 0 and the core sees  |          | the toggle at every edge, and a    | ``+test=registers``      |
|     | a false START mid-segment. A core reset  |          | change counts only if neither      |                          |
|     | sees one after it ends, and a START      |          | domain was in reset. A command     |                          |
|     | written during a core reset is lost.     |          | written while the core is in reset |                          |
|     |                                          |          | gets SLVERR.                       |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R7  | The page holds 8,000 bytes and seven     | serious  | FLUSH goes through the planner     | ``+test=flush``          |
|     | units are already issued at offsets from |          | between windows. E is reset, the   |                          |
|     | 8,016 when a FLUSH closes the page in    |          | page number advances and a marker  |                          |
|     | the assembler. Their updates and every   |          | behind the last issued unit closes |                          |
|     | later offset are wrong, and a FLUSH just |          | the page. A FLUSH of an empty page |                          |
|     | after the last beat overtakes it.        |          | does nothing.                      |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R8  | Slot 5 is loaded as 200 bytes but        | serious  | A unit ends at tlast or at its     | ``+test=length_errors``  |
|     | arrives as 130, with tlast on beat 3.    |          | planned length, whichever is       |                          |
|     | Slot 6's first beat becomes slot 5's     |          | first, with zero fill or dropped   |                          |
|     | fourth, every later unit fails its CRC,  |          | beats. The last beat's tkeep is    |                          |
|     | and the segment hangs waiting for a      |          | checked, out-of-range lengths are  |                          |
|     | beat.                                    |          | flagged, and every case sets the   |                          |
|     |                                          |          | length error.                      |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R9  | A registered src_tready still reads 1 in | moderate | Ready and valid are ANDed with the | ``+test=resets``         |
|     | the first reset cycle, so a beat is      |          | inverse of the synchronized reset, |                          |
|     | taken and lost. A clock gate that is off |          | the reset is ORed into every       |                          |
|     | blocks the reset of the queue pointers,  |          | clock-gate enable, the minimum     |                          |
|     | and a core reset leaves the destination  |          | lengths are derived, and the       |                          |
|     | packet open.                             |          | stream neighbours share rst_n.     |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R10 | With map_ready low the planner stops at  | moderate | The table is a ring of 512 windows | ``+test=backpressure``,  |
|     | window 100 while the next segment's load |          | with load and plan pointers. The   | ``+test=segments``       |
|     | overwrites rows not yet read. A START    |          | planner never reads an unloaded    |                          |
|     | before the load ends plans stale rows.   |          | window, the loader never           |                          |
|     |                                          |          | overwrites an unread one, and the  |                          |
|     |                                          |          | planner wins a port conflict.      |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R11 | A macro clock pin is 25 fF, about 56     | moderate | The 22 macro clock pins are tree   | skew script over every   |
|     | flop pins. Added to a BUFx4 or ICGx1     |          | sinks from the start, each on a    | sink, at each corner     |
|     | leaf after the tree is built, it adds 38 |          | leaf buffer of its own.            |                          |
|     | to 96 ps, half the 80 ps skew limit, and |          |                                    |                          |
|     | takes the macro's 50 ps of hold.         |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R12 | The power via stacks from M5 to M8 land  | moderate | M5 straps and M8 stripes lie on a  | manufacturability rule   |
|     | pads on M6 and M7, and a pad more than   |          | grid matched to the reservation,   | report                   |
|     | three tracks tall covers a reserved      |          | via arrays use only free tracks,   |                          |
|     | track.                                   |          | and the rule report counts power   |                          |
|     |                                          |          | metal.                             |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R13 | The kit's cells slow by a third or more  | minor    | The SDC derates the macros by +40% | sign-off slack with the  |
|     | from TT to SS, so the macros' 218 ps     |          | late and -25% early, and figures   | derates                  |
|     | clock-to-output may be about 310 ps at   |          | on macro paths are marked as       |                          |
|     | SS, against 240 ps with a 10% derate.    |          | estimates.                         |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R14 | The finding held that 937 - 470 - 28 ps  | none     | No change. Budgets count from the  | sign-off clocks check    |
|     | leaves only about 285 ps for the clock   |          | mean clock arrival at the          |                          |
|     | tree.                                    |          | registers, so insertion delay      |                          |
|     |                                          |          | cancels. The condition that        |                          |
|     |                                          |          | remains, port registers within 5%  |                          |
|     |                                          |          | of the period of the mean, is      |                          |
|     |                                          |          | stated.                            |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| S1  | A 16,384-byte unit starts with 10 bytes  | serious  | Fixed in the design. The aligner   | ``+test=random_16k``,    |
|     | left in its page. It fills the next page |          | tracks page and offset per beat    | ``+test=page_splits``    |
|     | and ends 6 bytes into the one after, and |          | and adds 16 bytes of rotation at   |                          |
|     | a single 16-byte shift per unit places   |          | every page end that a beat         |                          |
|     | those 6 bytes over the third page's      |          | crosses.                           |                          |
|     | header.                                  |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| S2  | Segment n's only live unit is slot 5 and | serious  | Bit 61 of the update carries the   | ``+test=segments``       |
|     | segment n + 1's only live unit is slot   |          | segment parity. The split flag it  |                          |
|     | 3,000. Their updates look like two slots |          | held before follows from offset    |                          |
|     | of one segment, and firmware files the   |          | and length.                        |                          |
|     | second under the wrong segment.          |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| S3  | A page fills exactly at a unit's end and | moderate | E = 16,368 means the open page is  | ``+test=flush``          |
|     | a FLUSH follows. If E is left at 0, the  |          | empty. The exactly full page       |                          |
|     | full page still counts as open, and the  |          | closes at once, and the FLUSH then |                          |
|     | FLUSH either marks it as flushed or      |          | finds an empty page and does       |                          |
|     | closes an empty page after it.           |          | nothing.                           |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| S4  | Segment n ends 9,000 bytes into page 40  | serious  | PAGE_BASE is taken only when a     | ``+test=segments``       |
|     | and segment n + 1 has PAGE_BASE 100. The |          | segment's first window is planned  |                          |
|     | rules did not say whether its first      |          | with the open page empty, and      |                          |
|     | units go to page 40 or 100, nor which    |          | numbering continues otherwise. The |                          |
|     | segment number page 40's header carries, |          | header carries the segment of page |                          |
|     | so updates and headers could disagree.   |          | byte 16.                           |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| S5  | ABORT had no defined effect on units in  | moderate | ABORT is removed. CONTROL has      | ``+test=registers``,     |
|     | flight, the open page, loaded lengths or |          | START and FLUSH only, and the core | ``+test=resets``         |
|     | the queue, so the RTL and the testbench  |          | reset stops the block.             |                          |
|     | could not agree on it.                   |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+

2 Release 1.2 drain priority
============================

The change of release 1.2 to the page assembler's arbitration (specification,
section 13) was reviewed in the same way, by a reviewer who had only the
requirements, the specification and the planned change. The reviewer worked
the cases of the following table through it cycle by cycle and reported
three possible faults (D3 to D5), each of which the design already avoids,
as the table says. D1 is the fault that the change fixes. The runs were made
on the patched copy of release 1.2, and the figures are from the testbench's
drain wait and drain hold results.

+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none            | Covered by                       |
+=====+==========================================+==========+====================================+==================================+
| D1  | Back-pressure falls while the drain      | serious  | The rows close again when a fill   | drain wait bound in every run,   |
|     | reads the last six rows of a page, and   |          | write takes the cycle of a read    | drain holds in                   |
|     | the fill writes a row of the next page   |          | that has room in the output queue, | ``+test=backpressure``, goal     |
|     | into the same buffer in every cycle. A   |          | and stay closed until the drain's  | ``bench_max_drain_wait_cycles``  |
|     | drain read needs a cycle without such a  |          | last read (specification, section  |                                  |
|     | write, so the drain waits until the fill |          | 13). The wait is at most 8 cycles. |                                  |
|     | stops at its row limit. Release 1.1      |          |                                    |                                  |
|     | waited 255 cycles with dst_tready high.  |          |                                    |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| D2  | Back-pressure of 1, 100 and 300 cycles   | none     | No fault. Short stalls wait 7 or 8 | ``+test=backpressure``, 72 holds |
|     | starts at each of the drain's last six   |          | cycles, stalls of 100 cycles 8     |                                  |
|     | reads while the fill streams, in 4 KiB   |          | (the queue is full when dst_tready |                                  |
|     | and 16 KiB units. A short stall leaves   |          | rises), and stalls of 300 cycles   |                                  |
|     | the fill writing when dst_tready rises,  |          | none.                              |                                  |
|     | a long one lets the fill reach its limit |          |                                    |                                  |
|     | first.                                   |          |                                    |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| D3  | The last beat accepted before the rows   | none     | No fault. The busy flag of the     | assertion                        |
|     | close can leave a boundary lane word     |          | merge register is set in the       | ``read_meets_no_write``, edge-6  |
|     | that is written one cycle after the      |          | word's own cycle too, and the      | assertions, drain holds with     |
|     | rest. If only the main write held off    |          | bound counts that cycle. A new     | units 4 bytes short of full size |
|     | the drain, the first read after it would |          | assertion checks that no drain     |                                  |
|     | meet that word in one macro.             |          | read and fill write of one buffer  |                                  |
|     |                                          |          | share a cycle.                     |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| D4  | The held flag could be set after the     | none     | No fault. The term needs a drain   | ``+test=workload`` (64.0 bytes a |
|     | drain's last read, when the first fill   |          | row of 250 or more in a closed     | cycle, no wait)                  |
|     | write follows it with no spare cycle,    |          | page, and the row counter returns  |                                  |
|     | and keep the next page's rows closed,    |          | to 0 at the last read, which also  |                                  |
|     | which would cost the rate.               |          | clears the flag.                   |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| D5  | Beats that fill only row 0 of the next   | none     | No fault. Row 0 is kept in flops,  | ``+test=page_splits``,           |
|     | page, such as units of a few bytes,      |          | and the busy flag counts macro     | ``+test=random_mixed``           |
|     | could count as fill writes and block the |          | writes only.                       |                                  |
|     | drain while a limit of 1 still lets them |          |                                    |                                  |
|     | in.                                      |          |                                    |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| D6  | A FLUSH whose marker reaches the buffer  | none     | No fault. The marker needs the     | ``+test=flush`` (not aimed at    |
|     | that drains while its rows are closed.   |          | full limit of 256, which comes     | the closed rows)                 |
|     |                                          |          | only after the drain's last read,  |                                  |
|     |                                          |          | as in release 1.1.                 |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| D7  | A page that ends on a split unit writes  | none     | No fault. The beat waits for row 1 | ``+test=page_splits``,           |
|     | the last row of one page and rows 0 and  |          | of the other buffer like any other | ``+test=random_16k``             |
|     | 1 of the next, so it needs the other     |          | beat while those rows are closed.  |                                  |
|     | buffer's limit as well.                  |          |                                    |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| D8  | A core reset in mid-drain, with the held | none     | No fault. The core reset clears    | ``+test=resets`` (not aimed at a |
|     | flag set.                                |          | the flag with the limits and the   | set flag)                        |
|     |                                          |          | drain.                             |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| D9  | The 6-edge bound from acceptance to the  | none     | No fault. A limit governs beats    | edge-6 assertions in every run   |
|     | packing buffer when a limit falls below  |          | accepted two edges after it, beats |                                  |
|     | rows that beats in flight already write. |          | accepted earlier write only rows   |                                  |
|     |                                          |          | already read, and a fill write     |                                  |
|     |                                          |          | always goes first.                 |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+
| D10 | One live 64-byte unit per window with    | none     | No fault. The drain finishes       | ``+test=workload``, 64.0 bytes a |
|     | dst_tready high, in 4 KiB and 16 KiB     |          | before the first fill write lands, | cycle                            |
|     | units.                                   |          | so the rows never close again.     |                                  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------------+

3 Release 1.3 clock and hold plan
=================================

The clock and hold plan of the release 1.3 layout (specification, section
7) was reviewed in the same way, by a reviewer who had only the
requirements, the specification of release 1.2 and the planned change, and
who recomputed its budgets from the kit's Liberty tables. No fault was
high. The four of medium severity (C6, C9, C11 and C12) were fixed before
layout R9, and the plan's own figures were corrected where the reviewer
found them wrong (C8, C13).

+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity   | Fix, or reason for none                | Covered by                         |
+=======+==============================================+============+========================================+====================================+
| C1    | The macro clock lead of 45 ps at SS against  | low        | No fault at the limit as sign-off and  | ``check-skew`` with F12's          |
|       | the skew limit of 80 ps over every sink. The |            | the own check measure skew (midway     | parasitics: 66.8 ps at SS, 47.3 ps |
|       | plan's flow figure is 61.5 ps; with the 5%   |            | arrivals). The own check's figure is   | at FF; sign-off ``clocks``         |
|       | derates on both extremes it would reach 83.5 |            | now given for the layout.              |                                    |
|       | ps.                                          |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C2    | The lead at FF that macro hold gets. The     | low        | The derivation states the loss         | hold report leads 17.1 to 33.0 ps  |
|       | branch shares only the port net with the     |            | (specification, section 7.2), and the  | at FF (R9); sign-off ``slack``     |
|       | register tree, so the derates take about 14  |            | macro inputs get their own hold        |                                    |
|       | ps of a nominal 30 ps lead at the macro      |            | margin.                                |                                    |
|       | inputs' hold checks, more than the RVT       |            |                                        |                                    |
|       | stages win (about 2 ps).                     |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C3    | Scan shift at FF between neighbours on       | none       | No fault; hold repair covers the rest. | sign-off ``slack`` in shift mode,  |
|       | different leaves: clock-to-QN 38.9 ps        |            |                                        | ``check-scan``                     |
|       | against SI hold 7 ps, 8 ps uncertainty and   |            |                                        |                                    |
|       | up to 14 ps skew, about +7 ps.               |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C4    | The lockup latch in functional mode: the     | low        | Hold repair reads the flow SDC, which  | sign-off ``slack``, hold at FF     |
|       | reg_clk fall meets a clk rise, a zero-cycle  |            | times both modes, so the latch paths   | +7.4 ps in both modes (F12)        |
|       | hold check of about +5.5 ps with trees       |            | are repaired with the rest.            |                                    |
|       | matched at SS only, -4.5 to +15.5 ps.        |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C5    | The delay cells' figures in the plan are     | low        | The sizing picks cells by the timed    | hold report (R9): 372 cells on src |
|       | rise delays at the smallest table point; at  |            | slack, not by table figures, and adds  | for 576 ports                      |
|       | a real load the gain over BUFx2 at FF is     |            | one cell behind the buffer where       |                                    |
|       | 3.3, 11.3, 19.4 and 28.0 ps, so about half   |            | HB4xp67 is not enough.                 |                                    |
|       | the src ports need two cells.                |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C6    | A delay cell driving a heavy port net        | medium     | A port buffer becomes a delay cell     | sign-off ``electrical``, 13 of 13  |
|       | reaches the kit's 320 ps slew at about 15 fF |            | only where it has one load, and a      | (F12)                              |
|       | (src_tvalid, src_tlast).                     |            | delay cell may drive at most 200 ps at |                                    |
|       |                                              |            | SS.                                    |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C7    | Setup at SS of the ports with delay cells,   | none       | No fault. The LEF, pin order and SDC   | ``check-timing-model``, ``check-   |
|       | and the views: up to about 120 ps more on    |            | keep their form.                       | release-views``, sign-off          |
|       | src, within the 470 ps budget; the Liberty   |            |                                        | ``rebuilt``                        |
|       | pin capacitance changes with the buffer's    |            |                                        |                                    |
|       | master.                                      |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C8    | The plan put 23 ps of early/late on the      | low        | The specification gives the measured   | run B4                             |
|       | ports at FF, but 5% on the 143 ps mean gives |            | figure and says that the derates       |                                    |
|       | 14 ps.                                       |            | explain about 15 ps of it.             |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C9    | The branch's nets from the port buffer to    | medium     | They are trunk nets: the tree stage    | ``check-rules``, rule (a) with 0   |
|       | the pin buffers lie above the last buffer    |            | gives every net that reaches only      | violations (R9)                    |
|       | level, and the plan gave them no layers or   |            | buffers the M6/M7 rule of twice the    |                                    |
|       | rule.                                        |            | spacing and its layer range. Section 7 |                                    |
|       |                                              |            | was rewritten.                         |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C10   | A BUFx2 pin buffer gives 182 ps of slew into | low        | No change. The pin buffers were sized  | sign-off ``clocks`` and            |
|       | the 25 fF macro clock pin at SS.             |            | for arrival, and the largest slew      | ``electrical`` (F12)               |
|       |                                              |            | stayed within the limits.              |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C11   | A setup margin of 40 ps lies under the       | medium     | The margin is 78 ps, the target less   | goal ``setup_slack_ns``, +118.0 ps |
|       | target of 85 ps at SS, so an end could be    |            | the 7.7 ps by which sign-off read      | (F12)                              |
|       | repaired to within the limits and miss the   |            | above the flow on release 1.2.         |                                    |
|       | target.                                      |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C12   | The hold margins of 8 ps and 2 ps more at    | medium     | Derived in section 7.4: 1.5 ps between | sign-off ``slack``, hold at FF     |
|       | the macros were not derived, and macro       |            | flow and sign-off and 2.5 ps of drift  | +7.4 ps (F12)                      |
|       | figures rest on a typical view.              |            | in the timing round, and 5 ps more at  |                                    |
|       |                                              |            | the macros, which sign-off's 10%       |                                    |
|       |                                              |            | derate of typical-only views takes off |                                    |
|       |                                              |            | their 50 ps hold. Macro figures are    |                                    |
|       |                                              |            | marked as estimates.                   |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| C13   | The plan's classes of hold buffers add up to | low        | The plan's summary dropped a class of  | run B4                             |
|       | 6,175, not 6,176.                            |            | one buffer; the record lists all       |                                    |
|       |                                              |            | eleven.                                |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+

4 Release 1.4 clock gating
==========================

The clock gating plan of release 1.4 (specification, section 15) was
reviewed in the same way, by a reviewer who had only the requirements, the
specification with section 15 and the planned change (the RTL patch and
the clock-tree script's change), and who recomputed its budgets from the
kit's Liberty tables. The reviewer worked the seven given cases and eight
more (G1 to G15). No fault was high. Of the two of medium severity, G4 was
answered by measuring the lead at FF on the layout and G9 by sign-off's
equivalence on the resized gates. G8 was fixed in the tree script before
layout R11, and G12 in the specification. The table below lists each case
with its answer.

+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity   | Fix, or reason for none                | Covered by                         |
+=======+==============================================+============+========================================+====================================+
| G1    | A read whose data is still used in the cycle | none       | No fault.                              | bench, 16 of 16 on the RTL, and    |
|       | after the macro's clock is gated. With no    |            |                                        | gatesim on the routed netlist      |
|       | edge, the word read at the last enabled edge |            |                                        | (F15)                              |
|       | stays on the read port, as it did with the   |            |                                        |                                    |
|       | chip enable low.                             |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G2    | A write and a read of one macro in back-to-  | none       | No fault.                              | bench and gatesim (F15)            |
|       | back cycles across a gate's turn-on. The     |            |                                        |                                    |
|       | enable reaches the latch long before it      |            |                                        |                                    |
|       | opens, and both edges pass whole, in the     |            |                                        |                                    |
|       | macro's own order.                           |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G3    | The enable's setup at SS into a gate whose   | none       | No fault.                              | 415 ps of slack on the worst       |
|       | clock pin leads the register mean by 45 ps   |            |                                        | enable (R10); goal setup_slack_ns  |
|       | plus its own 70 to 80 ps: about 590 ps left  |            |                                        | (F15)                              |
|       | for the enable's wire.                       |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G4    | Hold at FF at the macro inputs. With 33 to   | medium     | The lead is built at SS with the       | hold report (R11): leads 19.4 to   |
|       | 39 ps of gate delay at FF the macro pin      |            | gate's delay inside the branch, and    | 39.6 ps at FF, macro inputs +13.2  |
|       | could trail the chip enable's register,      |            | the FF lead is now measured and given  | ps hold at FF; sign-off slack      |
|       | where release 1.3 led by 17 to 33 ps; the    |            | per macro (specification, section      | (F15)                              |
|       | plan showed the lead at SS only.             |            | 15.4). The SLVT gate sizes are kept,   |                                    |
|       |                                              |            | since their macros still lead by 19 to |                                    |
|       |                                              |            | 23 ps at FF.                           |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G5    | Scan shift and the first capture with        | none       | No fault.                              | check-scan, 16 chains (R11)        |
|       | scan_en changing. scan_en opens every gate   |            |                                        |                                    |
|       | in shift, as the ungated clock did, and is   |            |                                        |                                    |
|       | held by case analysis in both modes.         |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G6    | The four-state check after reset with a      | none       | No fault.                              | check-xstate (R11)                 |
|       | gate's enable unknown. The macro clocks are  |            |                                        |                                    |
|       | unknown until the first reset edge and a     |            |                                        |                                    |
|       | known 0 from the next low phase.             |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G7    | The three manufacturability rules on the     | none       | No fault.                              | check-rules, 0 of each (R11)       |
|       | gated clock nets. The nets to the gates are  |            |                                        |                                    |
|       | trunk nets on M6 and M7, the gate-to-macro   |            |                                        |                                    |
|       | nets are leaf stubs, and a gate has four     |            |                                        |                                    |
|       | signal pins, so no padding applies.          |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G8    | The tree script put each gate and column     | low        | Gates and column buffers go on the     | placement of the 22 gates beside   |
|       | buffer 2 um west of its pin, inside the      |            | pin's side of the macro before sizing  | their pins; sign-off placement     |
|       | mirrored macros, whose pins face east, and   |            | (run R11).                             | (F15)                              |
|       | sized the gates before legalization moved    |            |                                        |                                    |
|       | them.                                        |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G9    | Equivalence after the gates are resized from | medium     | No change: sign-off's equivalence      | sign-off equiv, 6 of 6 on R10's    |
|       | ICGx1 to ICGx3 to ICGx5 in three Vt: a       |            | models every size as one function.     | routed netlist (F14) and on R11's  |
|       | reader that keeps the gates as black boxes   |            | CI's equivalence runs before the       | (F15)                              |
|       | would not match different masters.           |            | resizing.                              |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G10   | The saving shows only if the workload's      | low        | Specification section 15.1 says that   | power 192.32 mW, macro views 51.0  |
|       | activity reaches the gated clock nets.       |            | sign-off's activity comes from the     | mW against 63.4 mW (F14)           |
|       |                                              |            | workload simulated on the final        |                                    |
|       |                                              |            | netlist.                               |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G11   | The patch connects scan_en inside three      | low        | No fault: the slot planner, the page   | sign-off design and structure      |
|       | units and adds no port; a unit without that  |            | assembler and the mapping-update queue | (F15)                              |
|       | input would leave the test enables undriven. |            | each have a scan_en input, which their |                                    |
|       |                                              |            | existing gates already use.            |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G12   | Specification section 4.2 said the reset is  | low        | Section 4.2 now names the gates of     | check-xstate (R11)                 |
|       | ORed into every clock-gate enable and that   |            | release 1.4 and the unreset pending    |                                    |
|       | every flop resets, which the 23 new gates    |            | copy.                                  |                                    |
|       | and the 53 pending flops do not follow.      |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G13   | Skew over every sink with the gates in the   | none       | No fault.                              | check-skew over every sink (R11)   |
|       | branch. The gates' finer sizes keep the      |            |                                        |                                    |
|       | macros' spread near 8 ps, and 45 + 12 + 8 +  |            |                                        |                                    |
|       | 5 ps stays under 80 ps. The gates' own clock |            |                                        |                                    |
|       | pins are not sinks.                          |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G14   | The pending segment gate loads exactly when  | none       | No fault.                              | bench tests resets and segments;   |
|       | start_event is high, with about 540 ps of    |            |                                        | sign-off crossings (F15)           |
|       | setup slack at SS.                           |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| G15   | Glitches and clock-gating checks. The gate's | none       | No fault.                              | sign-off clocks and electrical     |
|       | latch closes while the clock is high, and    |            |                                        | (F15)                              |
|       | its enable and test enable are ordinary      |            |                                        |                                    |
|       | timed endpoints; macro clock slew at SS is   |            |                                        |                                    |
|       | 60 to 131 ps against the views' 227 ps.      |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+

5 Release 1.5, 1.2 GHz grade
============================

The plan of the 1.2 GHz grade (specification, section 16) was reviewed by a
reviewer who had only the requirements, the specification with section 16
and the planned change (the grade's SDCs, layout settings, outline and
configuration), and who recomputed its budgets from the kit's Liberty
tables. The reviewer worked the eight given cases and five more (H1 to
H13), from release 1.4's layout timed at the grade's clocks (run T1) and
the grade's first layout (R12, F17). No fault was high. Of the four of
medium severity, H5 and H6 were answered by measurement on the release
layout R13, H10 was a stale core size in the specification, now mended,
and H11 rested on a file that the reviewer was not given. The table below
lists each case with its answer.

+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity   | Fix, or reason for none                | Covered by                         |
+=======+==============================================+============+========================================+====================================+
| H1    | The page-end loop at SS at 0.833 ns under    | none       | No fault. The RTL is unchanged, so the | running offset +49.8 ps at SS      |
|       | its one-cycle rule. Release 1.4's netlist at |            | loop still closes in one cycle.        | (F18); equivalence check of the    |
|       | the grade's clocks read +28.1 ps over 17     |            |                                        | grade's netlist (CI); bench        |
|       | levels (T1); about 700 ps of logic fits in   |            |                                        |                                    |
|       | the cycle, 41 ps a level.                    |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H2    | Macro read data to the first flop and flops  | none       | No fault. The SDC's cell derate does   | macro class +181 ps at SS (F17,    |
|       | to macro pins, with the SDC's 1.40 late      |            | not widen the macros' own setup and    | F18), an estimate                  |
|       | derate on the typical-only views and         |            | hold checks, which only sign-off's 10% |                                    |
|       | sign-off's 10% on top. Reads keep about +81  |            | touches; the figures stay estimates.   |                                    |
|       | to +85 ps even with both, writes about 570   |            |                                        |                                    |
|       | ps of room.                                  |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H3    | The clock gates' enables on the leading      | none       | No fault. The tightest gate in T1 is   | clock gate enables +53.7 ps at SS  |
|       | macro branch. The gate's edge comes about    |            | the segment table's, in the register   | and +82 ps or more of hold at FF   |
|       | 713 ps after the register mean, and release  |            | tree, at +19.1 ps.                     | (F18)                              |
|       | 1.4's 415 ps of slack becomes about 311 ps.  |            |                                        |                                    |
|       | The enable arrives while the gate's clock is |            |                                        |                                    |
|       | high, so no half-cycle path appears.         |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H4    | AXI4-Lite at 600 MHz with 940 ps outside     | none       | No fault. The slave has no path from   | AXI4-Lite and clk/reg_clk class    |
|       | leaves 698 ps inside. Paths between clk and  |            | an ``axil_`` input to an ``axil_``     | +92.4 ps at SS (F18); sign-off     |
|       | reg_clk get 833 ps of setup and a same-edge  |            | output in one cycle.                   | crossings                          |
|       | hold check, as at 1.067 GHz.                 |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H5    | Hold buffers. The ports' delay cells aim at  | medium     | Measured, no change. The port cells    | check-hold-buffers: 1,342 hold     |
|       | 12 ps, only 2 ps above the new 10 ps margin  |            | are the port buffers resized and add   | buffers and 570 resized port       |
|       | of routing, and R12's ``src_`` inputs lost   |            | no cell; the check counts the added    | buffers, limit 2,000 (R13)         |
|       | 3.8 ps in routing, so routing could add a    |            | cells.                                 |                                    |
|       | second cell on every such load. With release |            |                                        |                                    |
|       | 1.4's 1,156 cells and 496 port cells, about  |            |                                        |                                    |
|       | 350 would remain under 2,000.                |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H6    | Hold against the chip top. Sign-off read     | medium     | Measured on R13: sign-off reads +6.5   | sign-off hold at FF +6.5 ps (F18); |
|       | ``src_`` 4.6 ps under the flow on R12, so a  |            | ps at FF at the ``len_`` inputs and    | hold by class at FF (R13)          |
|       | 10 ps margin could give 2.9 ps at sign-off,  |            | +7.2 ps at the ``src_`` inputs, above  |                                    |
|       | and flat timing in the chip top 4 to 6 ps    |            | release 1.4's +5.4 ps and the 4 to 6   |                                    |
|       | worse would fail. The reviewer proposed a 16 |            | ps of flat loss. The port aim stays 12 |                                    |
|       | ps aim at the ports.                         |            | ps.                                    |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H7    | IR drop with macro power up by 1.125.        | none       | No fault; the macro figures are        | sign-off ir 1.67% on VDD (F18)     |
|       | Release 1.4's 1.48% scales to about 1.67%,   |            | estimates.                             |                                    |
|       | and to 1.71% at the 222 mW goal, against     |            |                                        |                                    |
|       | 2.5%.                                        |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H8    | The SLVT share as cells are swapped. Release | none       | No fault.                              | check-slvt 3.53% (R13)             |
|       | 1.4 has 4.14% against 32%, and a path of 16  |            |                                        |                                    |
|       | to 25 levels needs few swaps to gain 23 ps.  |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H9    | The ``src_`` delay cells against the 470 ps  | none       | No fault. A port that needs a second   | ``src_`` class +43.2 ps at SS      |
|       | budget, which leaves 335 ps inside. Even the |            | cell behind its buffer loses 40 to 60  | (F18)                              |
|       | largest cell leaves about 38 to 80 ps of     |            | ps more, and the repair's setup guard  |                                    |
|       | setup, and its slew stays under the 200 ps   |            | decides there.                         |                                    |
|       | bound.                                       |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H10   | Specification section 6.1 gave a core of     | medium     | Section 6.1 gave the first synthesis's | sign-off frozen outline and pins   |
|       | 248.40 x 190.08 um while the grade keeps     |            | core. It now gives the frozen          | against release 1.4's DEF (F17,    |
|       | 248.40 x 192.24 um as release 1.4's. If      |            | netlist's 248.40 x 192.24 um, which    | F18); check-floorplan              |
|       | release 1.4 were 190.08 um tall, the grade   |            | every release has kept.                |                                    |
|       | would fail the frozen outline and pins.      |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H11   | The diff under review did not show the       | none       | No fault. The level's make settings    | sign-off frozen outline (F17,      |
|       | variables that select the grade's outline    |            | set both; the diff left the Makefile   | F18); the repair log's 20 ps       |
|       | and settings, so the core could come out     |            | out.                                   | margin (R12, R13)                  |
|       | 250.56 um wide or setup repair aim at 78 ps. |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H12   | The flow SDC gives the scan ports a budget   | low        | No change to the SDC: the repair       | ``scan_`` class +93.0 ps at SS     |
|       | of 0 while sign-off times scan_out at 416.5  |            | stages time scan_out at half the core  | (F18)                              |
|       | ps, and the specification said the flow SDC  |            | period, as in release 1.4. Section     |                                    |
|       | differs only in its periods.                 |            | 16.4 now says so.                      |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| H13   | Release 1.4's 192.5 mW times 1.125 is 216.6  | low        | Section 16.5 and the configuration's   | power 216.4 mW against 222 mW      |
|       | mW, so the 222 mW goal leaves 2.5% for       |            | comment now say 2.5%.                  | (F18)                              |
|       | upsizing, not the 3% that the plan stated.   |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+

6 Release 1.6, compact outline
==============================

The plan of the compact outline (specification, section 17) was reviewed by
a reviewer who had only the requirements, the specification with section
17 and the planned change (the level's outline and settings, the spare
cell stage, the shared floorplan, pin, grid, placement and stitching
scripts, and the configuration with its locked limits), and who recomputed
its figures from the kit's LEF and Liberty files. The reviewer ran nothing.
It worked the eight given cases and three more (J1 to J12, X1 to X3)
against the first compact layouts (runs C4 and C5). One case was rated
high: J9, the spares' don't-touch mark against their supply and clock
pins, which every stage and sign-off showed to be no fault. Of the four of
medium severity, J11 (the spares' reach) was mended in the spare stage, J10
(the spare flop's asynchronous reset) and X1 (the starting utilization
against item 9 of the requirements) were answered in the specification and
in ``signoff/pending``, and J2 (the south pins under the array) was
answered by measurement. The following table lists each case with its
answer.

+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity   | Fix, or reason for none                | Covered by                         |
+=======+==============================================+============+========================================+====================================+
| J1    | The array in the new height. The four rows   | low        | Mended in 17.1. The drain's registers  | floorplan check (C6); sign-off     |
|       | take 171.6 um at y = 2.16 to 173.76 um,      |            | need no change.                        | placement, frozen (F21)            |
|       | which leaves 3.36 um of core above them, not |            |                                        |                                    |
|       | the 1.2 um that the first draft of 17.1 gave |            |                                        |                                    |
|       | (that figure belongs to the 172.80 um core). |            |                                        |                                    |
|       | The drain's 1,572 output flops need about    |            |                                        |                                    |
|       | 620 um2 with padding, 11% of the 5,413 um2   |            |                                        |                                    |
|       | east strip south of the keep-out.            |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J2    | Clock, reset and scan pins under lane 0's    | medium     | Measured, no change. Global routing    | global route and DRC (C6);         |
|       | macros, which stand on the core's south edge |            | ends with no overflow and detailed     | sign-off routing, drc, slack       |
|       | with no row beside 22 of the 36 pins. Their  |            | routing with no violation, the clock   | (F21); own skew check              |
|       | port buffers and the clock roots crowd lane  |            | trees meet their skew, and the one     |                                    |
|       | 0's channel, where global routing finds its  |            | slow path found there, scan_in[12] to  |                                    |
|       | tightest gcell (117%). The reviewer proposed |            | the north edge (+13.7 ps at SS in      |                                    |
|       | moving the group over the table-to-array gap |            | F20), now has +223.9 ps once repair    |                                    |
|       | and lane 0's channel, in the same order.     |            | times scan_in at its functional bound. |                                    |
|       |                                              |            | Listed as a weakness.                  |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J3    | Wire demand from the rotate network to the   | low        | 17.3 says what its capacity leaves out | scripts/route_regions.py (R11,     |
|       | array. Writes cross each row's first macro   |            | and what the router reports. Measured  | C6); global route (C6); sign-off   |
|       | on M6, 34 to 43% of the usable tracks by     |            | with the routed layout, not the global | routing (F21)                      |
|       | estimate. The table of 17.3 leaves out the   |            | route's gcells.                        |                                    |
|       | rails, straps, via pads and double-spaced    |            |                                        |                                    |
|       | trunks, which add about 16% use on M2, 7% on |            |                                        |                                    |
|       | M5 and M6 and 3% on M7, so pair channel 2    |            |                                        |                                    |
|       | reads about 60% on M5 and M7. No region      |            |                                        |                                    |
|       | nears 100%. The wording on overflow was      |            |                                        |                                    |
|       | unclear.                                     |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J4    | Local density with padding. Global placement | low        | 17.1 says that the legalizer alone     | scripts/density_bins.py (C4);      |
|       | does not see the padding, so a bin filled to |            | applies padding and gives the measured | sign-off placement (F21)           |
|       | the 60% target with scan flops ends near     |            | densest flop-heavy bin with padding,   |                                    |
|       | 64.8% with it. The west strip, with the      |            | 60.6% (60.2% in release 1.4).          |                                    |
|       | input slots, input register and CRC pipeline |            |                                        |                                    |
|       | (about 2,320 flops), loses 39% of its width. |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J5    | Pin fields beside the keep-out. The last     | low        | No fault at the keep-out. 17.2 says    | sign-off drc, lvs (F21); own LEF   |
|       | north pin is 2.65 um west of the keep-out    |            | where the slave goes (the rows over    | and pin order checks               |
|       | and the last east pin 2.28 um south of it,   |            | the array and the top of the east      |                                    |
|       | outside the M1 to M5 blockage, and the M5    |            | strip); its paths keep over 900 ps.    |                                    |
|       | straps stop between two M8 stripes. Only 262 |            |                                        |                                    |
|       | um2 of rows remain above the array for the   |            |                                        |                                    |
|       | AXI4-Lite slave, which needs about 470 um2.  |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J6    | Macro lead and skew. 45 ps lead, 12 ps flop  | low        | 17.4 says the budget is carried over   | own skew check (C6, F21            |
|       | spread, 8 ps macro spread and 5 ps between   |            | and measured again, spare flops        | parasitics); sign-off clocks (F21) |
|       | the flow and the own check give 70 ps        |            | included.                              |                                    |
|       | against 80 ps, a budget carried over from    |            |                                        |                                    |
|       | releases 1.3 and 1.4. The tree is shorter    |            |                                        |                                    |
|       | and the spare flops add isolated sinks.      |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J7    | Static IR drop. The macros and the grid over | low        | 17.4 gives 1.8 to 2.0% as an estimate  | sign-off ir (F21)                  |
|       | them keep their size, and only the cells'    |            | on typical-only macro views.           |                                    |
|       | current crowds into a cell region 27%        |            |                                        |                                    |
|       | smaller, so 1.48% scales to about 2.0%,      |            |                                        |                                    |
|       | leaving 0.5%.                                |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J8    | Hold cells at FF. Shorter wires lower the    | low        | 17.4 rewritten. Measured: 886 hold     | own hold buffer check (C6);        |
|       | delay of most paths, which costs hold, and   |            | buffers and 584 port buffers sized as  | sign-off slack (F21)               |
|       | the routing and ECO margin rises from 8 to   |            | delay cells, fewer than release 1.4's. |                                    |
|       | 10 ps, so more than release 1.4's 1,156 hold |            |                                        |                                    |
|       | cells are to be expected. The higher port    |            |                                        |                                    |
|       | aim costs the ``src_`` inputs about 8 ps of  |            |                                        |                                    |
|       | setup against over 100 ps of slack.          |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J9    | Spares under don't-touch. spares.tcl marks   | high       | No fault, by measurement. Every stage  | sign-off grid, lvs (F20, F21);     |
|       | the spares don't-touch before the grid       |            | ran, sign-off grid and LVS found every | check-spares (C6)                  |
|       | connects their supply pins, and the database |            | supply pin on its net, and every spare |                                    |
|       | refuses to connect a pin of a don't-touch    |            | flop's clock pin traces through the    |                                    |
|       | cell, so placement could stop on 1,176 open  |            | tree's leaf buffers to clk.            |                                    |
|       | supply pins and the tree builder could leave |            |                                        |                                    |
|       | the spare clock pins on the root net.        |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J10   | Spare flop type. DFFASRHQNx1 resets          | medium     | 17.5 gives the rule: a spare flop      | specification 17.5; integration    |
|       | asynchronously, while the design resets      |            | taken into use ties its reset and set  | notes section 10                   |
|       | synchronously. A change that moved the       |            | high and takes the reset in D through  |                                    |
|       | spare's reset pin onto a unit's reset net    |            | the cluster's NOR or AND-OR. The       |                                    |
|       | would clear it a cycle early and add         |            | asynchronous reset serves only a       |                                    |
|       | recovery and removal checks.                 |            | register that must clear without a     |                                    |
|       |                                              |            | clock.                                 |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J11   | Reach of about 25 um. The 7 x 6 lattice with | medium     | Mended. The clusters now hold one cell | check-spares and its test (C6)     |
|       | up to 17.4 um of cluster displacement leaves |            | of each kind on a 10 x 7 lattice, and  |                                    |
|       | the strip beside the keep-out and the        |            | the stage adds a cluster at any point  |                                    |
|       | array's middle out of reach, 31.6 um at      |            | left beyond ``spare_reach``. The worst |                                    |
|       | worst, and the reach setting was read by no  |            | point is 24.7 um from its nearest      |                                    |
|       | script.                                      |            | spare, over every point of the core    |                                    |
|       |                                              |            | outside the keep-out.                  |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| J12   | Tie-offs, scan, equivalence, padding, area   | low        | The TIELOx1 now drives 15 pins and     | check-spares, own scan check (C6); |
|       | and count. One TIELOx1 drove 23 pins; the    |            | sign-off electrical passes. The spares | sign-off electrical, equiv, rtl,   |
|       | chain reordering and ECO stages might drop   |            | survive every stage to the routed      | structure (F21)                    |
|       | or chain the spares; the share figures mixed |            | layout, stay off the chains, pass      |                                    |
|       | ties and spares.                             |            | sign-off equiv, rtl and structure, and |                                    |
|       |                                              |            | keep their padding. 17.5 gives 1.0%    |                                    |
|       |                                              |            | spares and 1.3% with ties, 69 um2.     |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| X1    | Item 9 of the requirements asks for 46%      | medium     | 17.1 states the conflict and the       | floorplan check at 55.5% (C6);     |
|       | starting utilization. At 46% the core alone  |            | measured routing margin that the       | signoff/pending                    |
|       | would need 47,867 um2, more than the slot of |            | compact level relies on, and           |                                    |
|       | the locked limits, so the two conflict.      |            | signoff/pending lists it as an item of |                                    |
|       |                                              |            | the locked limits that departs from    |                                    |
|       |                                              |            | the requirements.                      |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| X2    | A 228.96 um core would give a 233.28 x       | low        | No change. In the compact slot the     | sign-off goals, die area (F21)     |
|       | 179.28 die (41,822 um2), closer to 1.3 to 1, |            | smallest outline that closes is the    |                                    |
|       | with the added width in the wire-bound west  |            | aim (specification, section 17.1), so  |                                    |
|       | strip.                                       |            | the die is not widened to the slot.    |                                    |
|       |                                              |            | The compact layout closes at a core    |                                    |
|       |                                              |            | width of 226.80 um.                    |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| X3    | Stale or unclear text: the keep-out takes    | low        | Mended in 17.1 to 17.4. The SDC's      | sign-off sdc (F21)                 |
|       | 775 um2 of the core, not 900; section 6.3    |            | 1.874 ns is shorter than the limits'   |                                    |
|       | gives the first plan's 170 um of pin field;  |            | 1.875 ns, which sign-off's sdc check   |                                    |
|       | run F15, not F16, is release 1.4's sign-off; |            | accepts as no easier.                  |                                    |
|       | the limits give reg_clk as 1.875 ns where    |            |                                        |                                    |
|       | section 4.1 gives 1.874 ns; the region table |            |                                        |                                    |
|       | did not define the pair channels; the array  |            |                                        |                                    |
|       | is not shorter.                              |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+

7 Release 1.7, metal-only change
================================

The plan of release 1.7 (specification, section 18) was reviewed by a
reviewer who had only the requirements, that section and the interface
change, and who recomputed its timing and logic from the plan's figures and
the kit's Liberty files. The reviewer ran nothing. It worked the eleven
given cases and eight more (K1 to K19). No case was rated high. The two of
medium severity, K12 (the interface's clear edge) and K13 (the layers that
the frozen comparison keeps), were mended in the interface and in the
configuration, and four of low severity were mended in section 18. The
following table lists each case with its answer.

+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity   | Fix, or reason for none                | Covered by                         |
+=======+==============================================+============+========================================+====================================+
| K1    | a) A clear and an errored update at the      | none       | No fault. The update term of VALID's   | bench, registers test, updates at  |
|       | clear's clk edge (E + T), one edge before    |            | next state is untouched and the clear  | E - 2T to E + 2T around a clear    |
|       | (E) and after (E + 2T), traced edge by edge. |            | gates only its hold term, so an update | (F24)                              |
|       |                                              |            | at E + T wins, and clear_armed stops a |                                    |
|       |                                              |            | second clear at E + 2T.                |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K2    | b) The register reset alone with VALID at 1, | none       | No fault. The request lasts one        | bench, registers test, clears at   |
|       | started in each state of clear_request and   |            | reg_clk cycle and the reset only       | eight offsets beside a register    |
|       | clear_armed and at the clear's edge.         |            | lowers it, so a falling request gives  | reset (F24)                        |
|       |                                              |            | no clear and no mask is needed.        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K3    | c) The core reset alone with a clear in      | none       | No fault. clear_armed has no reset, so | bench, registers test, clears      |
|       | flight, a clear while CORE_IN_RESET is 1 and |            | the core reset leaves the crossing     | beside and after core resets (F24) |
|       | a clear in the first reg_clk cycle after     |            | alone, and the reset term wins in      |                                    |
|       | each reset.                                  |            | VALID's next state.                    |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K4    | d) axil_wstrb[3] or axil_wdata[31] at 0, a   | none       | No fault. The decode gives no clear in | bench, registers test, strobe,     |
|       | write with every bit set, and two clears at  |            | the first two cases, and the request   | data and back-to-back cases (F24)  |
|       | the slave's closest spacing (E and E + 4T).  |            | is low for one reg_clk cycle between   |                                    |
|       |                                              |            | the two clears, so both act.           |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K5    | e) A read whose AR is taken at E + 2T.       | none       | No fault. It samples VALID after E +   | bench, registers test (F24)        |
|       |                                              |            | T.                                     |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K6    | f) Setup and hold of clear_request into clk  | none       | No fault. About 500 ps of setup and 41 | sign-off slack in both modes at SS |
|       | flops at SS and FF, recomputed from the      |            | to 67 ps of hold at FF before OCV.     | and FF (F24)                       |
|       | plan's figures and the library. The hold     |            | Section 18.5 now gives the decode path |                                    |
|       | margin rests on the skew between the two     |            | and the tree condition.                |                                    |
|       | trees, and the plan's table gave 7 of the 18 |            |                                        |                                    |
|       | new nets.                                    |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K7    | g) The AO22 scan mux of each spare flop, the | none       | No fault.                              | own scan shift check, 16 chains    |
|       | NOR of scan enable and register reset, the   |            |                                        | (F24); sign-off shift mode         |
|       | inverting output, chain 10 at 721 flops, and |            |                                        |                                    |
|       | hold in shift.                               |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K8    | h) Register names in equivalence and         | none       | No fault once the spares take the      | sign-off equiv, rtl and frozen     |
|       | instance names in the frozen comparison.     |            | synthesized names; the renames count   | (E7, F24)                          |
|       |                                              |            | as two cells added and removed.        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K9    | i) Spare places, net lengths, load and slew. | none       | No fault. 217 ps against the library's | sign-off electrical (F24)          |
|       | The worst slew is on ec_armed_low, not on    |            | 320 ps. Section 18.5 says so.          |                                    |
|       | the longest net.                             |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K10   | j) ID and every other word through the two   | none       | No fault. Word 0 reads bits 1:0 as 10, | bench, registers test ID read;     |
|       | changed read data bits.                      |            | every other word is unchanged.         | sign-off equiv (F24)               |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K11   | k) Switching of the used spares and IR drop. | none       | No fault. Below 30 uW, and the         | sign-off power and ir (F24)        |
|       |                                              |            | request's clock pin moves to a clock   |                                    |
|       |                                              |            | at half the rate.                      |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K12   | l) The interface change leaves the clk edge  | medium     | Mended. The interface's register       | bench, registers test (F24)        |
|       | of the clear to the specification, so a      |            | section and its table of requests that |                                    |
|       | testbench written from the interface alone   |            | meet give the clear's edge and the     |                                    |
|       | cannot tell the outcome of an update at E.   |            | outcome of updates at E, E + T and E + |                                    |
|       |                                              |            | 2T.                                    |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K13   | m) The frozen comparison kept only M8, V8    | medium     | Mended. The comparison keeps V6 to M9. | sign-off frozen (E7, F24)          |
|       | and M9, while section 18.8 said that M1, V6, |            | Its first run with M1 failed on the V1 |                                    |
|       | M7 and V7 also keep their masks.             |            | vias' pads (E7), so section 18.8 now   |                                    |
|       |                                              |            | says that M1 changes with V1.          |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K14   | n) The plan's categories of touched nets did | low        | Mended. Section 18.8 gives 17 tapped   | change report and its failure      |
|       | not add up to 31.                            |            | nets, 2 clock leaves, 3 scan enable    | test; sign-off nets_rerouted 49    |
|       |                                              |            | leaves, 7 tie nets and 2 chain links,  | (F24)                              |
|       |                                              |            | the map writes their names, and the    |                                    |
|       |                                              |            | change report fails on any other net   |                                    |
|       |                                              |            | that changed.                          |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K15   | o) The claim that no errored update can be   | low        | Mended. Section 18.1 gives the lag     | bench, registers test, clears      |
|       | counted in the first core cycles after a     |            | (the register domain reads the core    | beside core resets (F24)           |
|       | core reset had no number behind it.          |            | reset directly, so the clear acts at   |                                    |
|       |                                              |            | most one clk cycle after the reset     |                                    |
|       |                                              |            | ends) and why the emptied queue sends  |                                    |
|       |                                              |            | no update that early.                  |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K16   | p) The tests of the new crossing and its     | low        | Mended. They are the clear cases of    | bench (F24)                        |
|       | resets were not named.                       |            | the registers test in the patched      |                                    |
|       |                                              |            | testbench, listed in the release       |                                    |
|       |                                              |            | record.                                |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K17   | q) The plan did not say which hand-off views | low        | Mended in section 18.8: GDS, netlist,  | sign-off rebuilt; view comparison  |
|       | the level rebuilds.                          |            | parasitics, SDC files and Liberty      | in make signoff                    |
|       |                                              |            | models are rebuilt, and release 1.6's  |                                    |
|       |                                              |            | LEF and pin table are handed off.      |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K18   | r) Clock gating on the clock pins of the two | none       | No fault. Both leaves trace to their   | sign-off equiv (clock gates proved |
|       | new flops and VALID.                         |            | clock ports through buffers alone.     | as enables) (F24)                  |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| K19   | s) The plan's priority order, the claim that | none       | No fault.                              | bench, registers test (F24)        |
|       | the clear needs no mask, and the missing     |            |                                        |                                    |
|       | reset of clear_armed.                        |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+

8 Release 1.8, 256x128 macros
=============================

The plan of release 1.8 (specification, section 19, with the sections that it
refers to) was reviewed by a reviewer who had only the requirements, the plan
and the interface, and who recomputed its figures from the plan and from the
kit's LEF and Liberty views of the 256x64, 256x128 and 128x64 macros. The
reviewer ran nothing. It worked the twelve given cases in fourteen rows (W1 to
W14) and six more (W15 to W20). No case was rated high. Two cases are of
medium severity, W16 (the slot and die area of the level) and W17 (the
departure from the memories of the requirements), and six are of low
severity. Both medium cases and five of the low ones were mended in
section 19, the interface and ``signoff/pending``, W5 in the level's
directed testbench, and W18 was answered without a change. In the last
column, runs a to h of the pairs bench are its runs beat_columns,
pair_boundary, page_end_rows, page_split_pairs, full_rate, length_race and
core_reset with reg_reset, and "layout run" and "sign-off run" of the level
are runs W2 and F26. The following table lists each case with its answer.

+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity   | Fix, or reason for none                | Covered by                         |
+=======+==============================================+============+========================================+====================================+
| W1    | a) A 64-byte beat at each column c of row r  | none       | No fault. Edge 5 carries at most one   | pairs bench, run a;                |
|       | (1 to 254). c = 0 writes pairs 0 to 3 at row |            | write a pair, four in all, and edge 6  | pair_write_lands,                  |
|       | r. c = 16, 32 or 48 writes the pairs below   |            | at most the deferred word of pair k.   | boundary_write_lands               |
|       | c/16 at r + 1 and the rest at r. Any other c |            |                                        |                                    |
|       | writes pair k = c div 16 at r and, one edge  |            |                                        |                                    |
|       | later, at r + 1.                             |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W2    | b) A 64-byte beat X starts at column 8, 24,  | none       | No fault. Both writes at X's edge 6    | pairs bench, run b;                |
|       | 40 or 56 of row r, so e = c - 1 lies in pair |            | address row r + 1 of one page and Y's  | pending_pair_free;                 |
|       | k = c div 16. Beat Y, one cycle later,       |            | word holds X's bytes, so the deferred  | wide_sram_stale.patch,             |
|       | starts at column c of row r + 1 and writes   |            | word can be dropped. The open row must | wide_sram_pending.patch            |
|       | pair k there at X's edge 6, with columns 16k |            | take X's bytes with its write word at  |                                    |
|       | to e from the open row.                      |            | edge 4, before Y's merge, as release   |                                    |
|       |                                              |            | 1.7's boundary lane needed.            |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W3    | c) X starts at column 56 of row 255 of page  | none       | No fault. Nothing is deferred, and     | page_splits, backpressure;         |
|       | A with 64 bytes while the previous page of   |            | pairs 3 and 0 have separate write word | one_write_per_pair,                |
|       | buffer B drains. Pair 3 of A takes row 255,  |            | registers. B's row 1 opens only when   | read_meets_no_write; pairs bench,  |
|       | B's row 0 flops take page bytes 16 to 63 and |            | its drain has read it and has at most  | run c                              |
|       | pair 0 of B takes row 1 (bytes 0 to 7), all  |            | six reads left, so with dst_tready     |                                    |
|       | at edge 5. The header pair is row 0 of B, in |            | high the drain has ended by edge 5.    |                                    |
|       | flops.                                       |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W4    | d) A 16,384-byte unit starts 8 bytes before  | none       | No fault. On the macros a page always  | page_splits, random_16k; pairs     |
|       | the end of page A. Its beat 0 is that of c). |            | ends at the end of pair 3 and the next | bench, run d                       |
|       | Beats 1 to 254 start at column 8 of B's rows |            | payload starts in the row 0 flops, so  |                                    |
|       | 1 to 254, each with a deferred pair 0 that   |            | no macro word holds two pages. Buffer  |                                    |
|       | the next beat covers. Beat 255 starts at     |            | A's drain has read beat 0 about 250    |                                    |
|       | column 8 of row 255 and puts 8 bytes into    |            | cycles before beat 255.                |                                    |
|       | bytes 16 to 23 of the next page of buffer A. |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W5    | e) One live 64-byte unit per window. The     | low        | Mended in the directed bench: its run  | workload; pairs bench, run e with  |
|       | payload starts at byte 16, so the units      |            | of case e starts with one 72-byte      | a 72-byte first unit               |
|       | start at columns 16, 32, 48 and 0 in turn,   |            | unit, so every later 64-byte beat      |                                    |
|       | page by page, and no beat of the workload    |            | starts at column 8, 24, 40 or 56 and   |                                    |
|       | run has a boundary pair. The rate holds,     |            | defers a word, and it measures 64      |                                    |
|       | with four pair writes a beat and one table   |            | bytes a cycle there.                   |                                    |
|       | macro a cycle for each of load and planner,  |            |                                        |                                    |
|       | but the run never defers a word.             |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W6    | f) The latest byte over a) to d) is a row    | none       | No fault. Every byte is in a macro or  | boundary_write_lands; random_4k,   |
|       | r + 1 byte of a boundary pair. It reaches    |            | in the row 0 flops by edge 6, inside   | random_16k, flush                  |
|       | the macro at edge 6 in the deferred word or  |            | the 6-cycle bound.                     |                                    |
|       | in the next beat's word at the same edge. A  |            |                                        |                                    |
|       | flush marker or an empty slot in the next    |            |                                        |                                    |
|       | cycle leaves edge 6 to the deferred word.    |            |                                        |                                    |
|       | Page-end and row 0 beats defer nothing.      |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W7    | g) A load of window w and a planner read of  | none       | No fault. Each macro takes one access  | segments, random_mixed; pairs      |
|       | window w - 2 meet at macro w[0]. The planner |            | a cycle, and len_ready remains the     | bench, run g                       |
|       | reads, the window waits one cycle in the     |            | registered not-full flag of the        |                                    |
|       | buffer and the pointers move an odd distance |            | buffer.                                |                                    |
|       | apart. Window 511 loads into row 255 of      |            |                                        |                                    |
|       | macro 1, and the next segment's window 0     |            |                                        |                                    |
|       | into row 0 of macro 0 only after the planner |            |                                        |                                    |
|       | has read that row.                           |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W8    | h) rst_n takes effect after X has written    | none       | No fault. The macros and the open row  | resets; four-state reset           |
|       | row r of its boundary pair and before its    |            | stay behind the cleared pointers and   | simulation; pairs bench, run h     |
|       | deferred word for r + 1. The enables clear   |            | valid bits (section 4.2), and no stale |                                    |
|       | at the reset edge, so that write may land or |            | byte reaches a page.                   |                                    |
|       | not. After the reset the first beat starts   |            |                                        |                                    |
|       | at byte 16 of an empty page and its row 1    |            |                                        |                                    |
|       | pairs take beat data only. reg_rst_n alone   |            |                                        |                                    |
|       | reaches no buffer logic.                     |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W9    | i) Page A fills while B drains. enable_a[k]  | none       | No fault. Each enable is registered at | page_splits, workload; sign-off    |
|       | is high for each pair that A writes, and     |            | the edge before its access, as the     | run of the level, equiv            |
|       | enable_b[0] to enable_b[3] together for each |            | gates of section 15.2 need.            |                                    |
|       | drain read. The page-end beat raises         |            |                                        |                                    |
|       | enable_a[3] and enable_b[0] in one cycle,    |            |                                        |                                    |
|       | and a deferred word raises enable_a[k] at    |            |                                        |                                    |
|       | edge 5 for its write at edge 6.              |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W10   | j) Reach from the merge stage to the         | none       | No fault. The reach and the one cycle  | sign-off run of the level, timing  |
|       | farthest write word register. The registers  |            | from the merge to the write register   |                                    |
|       | keep the x places of release 1.4's channels  |            | are those of release 1.4.              |                                    |
|       | (132 to 146 and 182 to 196 um), so pair 3's  |            |                                        |                                    |
|       | lies about 80 um east and up to 76 um north  |            |                                        |                                    |
|       | of the west-centre band between the queue    |            |                                        |                                    |
|       | and the table (up to x = 114 um, y = 99 um), |            |                                        |                                    |
|       | about as far as lane 7's did.                |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W11   | j) Pins and channel demand. A 256x128 has    | low        | Mended. Section 19 gives the gain as   | layout run of the level            |
|       | 267 signal pins on 84 um (3.18 per um)       |            | an open question, and the level's      |                                    |
|       | against 139 on 42 um (3.31), and a channel   |            | layout record gives the routed wire by |                                    |
|       | takes 534 pins (6.36 per um) against 278     |            | region against release 1.4's layout.   |                                    |
|       | (6.62). The same 512 bits reach the same     |            |                                        |                                    |
|       | four register columns, and all 128 wd_in     |            |                                        |                                    |
|       | pins lie 39.2 to 75.8 um up the edge, so     |            |                                        |                                    |
|       | pair 0's bytes (pins at 3 to 43 um) land at  |            |                                        |                                    |
|       | 52 to 89 um. Nothing supports the expected   |            |                                        |                                    |
|       | drop in channel wire, and the worst setup    |            |                                        |                                    |
|       | paths are in the planner (section 16.2).     |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W12   | k) IR drop. 10 mW on a 256x128 flows through | none       | No fault. The current per stack and    | sign-off run of the level, ir      |
|       | about 107 single-cut stacks of each supply   |            | per unit of macro area are those of    |                                    |
|       | (3.27 M5 straps by 32.8 M8 stripes), 93 uW a |            | release 1.4, which dropped 1.48% (run  |                                    |
|       | stack, as 5 mW through 54 stacks of a        |            | F15).                                  |                                    |
|       | 256x64. The twelve macros take 106 mW, as    |            |                                        |                                    |
|       | the 22 did.                                  |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W13   | k) Hold at the macro inputs at FF. The write | none       | No fault. The lead, the views' 50 ps   | sign-off run of the level, timing  |
|       | word register of pair k drives both pages'   |            | hold, the 5 ps that sign-off adds at   | (hold at FF)                       |
|       | wd_in pins 14.06 um apart, as a lane's       |            | the macro pins and release 1.6's       |                                    |
|       | register did. Each gate stands beside its    |            | margins are unchanged.                 |                                    |
|       | clock pin with the 45 ps lead at SS, and the |            |                                        |                                    |
|       | columns at 74 and 88 um carry a table gate   |            |                                        |                                    |
|       | at y = 182.9 um and a queue gate at 27.9 um, |            |                                        |                                    |
|       | as in release 1.4.                           |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W14   | l) In shift, scan_en opens all 12 gates and  | none       | No fault. No chain passes through a    | scan shift simulation through      |
|       | the macros are clocked at 200 MHz with       |            | macro, and the shift mode times the    | every chain; sign-off run of the   |
|       | addresses, enables and words from chain      |            | paths into the macros at 5 ns.         | level, timing (shift)              |
|       | flops, so they are written at random. Their  |            |                                        |                                    |
|       | read data reaches only functional flops,     |            |                                        |                                    |
|       | whose D in shift is the scan path.           |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W15   | Late tlast. X, the planned last beat of a    | low        | Mended in section 19.2. A late beat is | length_errors, flush;              |
|       | unit without tlast, starts at column 8 of    |            | dropped at the aligner's input and     | boundary_write_lands; pairs bench, |
|       | row r and ends at column 7 of r + 1. The     |            | never reaches the fill stage, so only  | run b with a late tlast            |
|       | next beat is a late beat, taken and dropped  |            | a beat of the fill stage at row r + 1  |                                    |
|       | (interface, section 4.2), and a FLUSH        |            | of the same page covers a deferred     |                                    |
|       | follows. Section 19.2 allows only a beat, a  |            | word.                                  |                                    |
|       | flush marker or nothing in that slot. If the |            |                                        |                                    |
|       | dropped beat counts as the next beat, X's    |            |                                        |                                    |
|       | deferred word is dropped, nothing rewrites   |            |                                        |                                    |
|       | pair 0 at row r + 1 and the flushed page     |            |                                        |                                    |
|       | loses 8 bytes.                               |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W16   | Slot and die area. Section 17 puts release   | medium     | Mended in section 19. The level takes  | sign-off run of the level, die     |
|       | 1.6 in the 42,500 um2 slot of the chip top's |            | release 1.4's slot in the chip top     | area; floorplan check              |
|       | next floorplan, whose base layers are frozen |            | that holds release 1.4, not release    |                                    |
|       | (section 18), and section 17.6 gives 42,500  |            | 1.6's compact slot, and its locked     |                                    |
|       | um2 as the locked die area. Release 1.8      |            | limits allow a die of 50,000 um2.      |                                    |
|       | carries release 1.7's function and ID in     |            |                                        |                                    |
|       | release 1.4's die of 49,674.6 um2, 17% over  |            |                                        |                                    |
|       | that slot, and section 19.9 quotes the       |            |                                        |                                    |
|       | locked die area as at most 50,000 um2 and    |            |                                        |                                    |
|       | drops the cell count.                        |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W17   | Requirements. Item 3 lists 4 and 16 256x64   | medium     | Mended. Section 19 states the          | signoff/pending; sign-off run of   |
|       | macros and 2 128x64, 22 in all, and item 9   |            | departure from item 3 and its reason,  | the level, ir                      |
|       | gives IR figures for those two types alone.  |            | and signoff/pending lists it with the  |                                    |
|       | Release 1.8 has 12 macros and takes 10 mW    |            | 10 mW that the IR analysis takes for   |                                    |
|       | for a type that the requirements do not      |            | each 256x128.                          |                                    |
|       | name, and section 19 does not call either a  |            |                                        |                                    |
|       | departure.                                   |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W18   | Workload power. By the views the ten macros' | low        | None to the goal, which the level's    | workload; sign-off run of the      |
|       | clock pins take 23.2 mW less than the twenty |            | work gives as release 1.6's 195 mW.    | level, power                       |
|       | at release 1.4's enable shares and their     |            | Section 19.9 says why the macros'      |                                    |
|       | leakage 1.3 mW less, so release 1.4's 192.5  |            | share falls by the views, and the      |                                    |
|       | mW becomes about 168 mW with no cell change. |            | record gives the cells' power apart,   |                                    |
|       | The goal of 195 mW then leaves the cells     |            | beside release 1.4's.                  |                                    |
|       | about 27 mW to grow, against 2.5 mW in       |            |                                        |                                    |
|       | release 1.6.                                 |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W19   | Own checks. Section 19.9 leaves out the      | low        | Mended in section 19.9. The floorplan  | floorplan check                    |
|       | floorplan check that CI runs on every level  |            | check holds the level's macro groups,  |                                    |
|       | (aspect ratio, keep-out, pin sides, macro    |            | orientations and facing pairs from its |                                    |
|       | orientation, layers, starting utilization),  |            | own settings, release 1.4's outline    |                                    |
|       | which here must know 10 macros of a new      |            | and 46%.                               |                                    |
|       | type, their MY and R0 orientations and 46%.  |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
| W20   | Stale text. The interface's table of         | low        | Mended in the interface, which names   | segments; pairs bench, run g       |
|       | requests that meet (section 10) still names  |            | one table macro for release 1.8.       |                                    |
|       | a length load and a planner read of one      |            |                                        |                                    |
|       | table pair, which release 1.8 no longer has. |            |                                        |                                    |
+-------+----------------------------------------------+------------+----------------------------------------+------------------------------------+
