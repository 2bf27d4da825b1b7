.. ----------------------------------------------------------------------------
.. control_mutant.rst: the surviving control mutant of release 1.0
.. ----------------------------------------------------------------------------

===============================================================
Run B2: control mutant 108 against unit ends inside a lane word
===============================================================

The sign-off mutation run of release 1.0 (F7) left one control mutant alive.

.. code-block:: text

   108,control,survived,,"rtl/gcr_page_assembler.sv:175: 'beat_bytes && fill_cross'
   stuck at 1 as the condition of 'if (c < 16 && fill_wrap_mask[(c + 48) % 64])',
   in the logic of u_assembler.open_row"

The loop over the 64 columns is unrolled before the mutant is drawn, so the
stuck condition is the copy of one byte. In the mutated netlist of F7 the
select of ``open_row[383:376]`` alone takes the stuck term, so the mutant
freezes ``open_row`` byte 47 (lane 5, byte 7) and leaves the other 63 bytes
as they are. A second copy with the condition stuck on every byte was made
for comparison.

Run B2 added a bench run, ``+test=lane_end_stalls``, on the RTL of commit
``4542717``. It places 588 unit ends inside a lane word, at every column 1 to
63 that is not a multiple of 8, and holds back the first beat of the next
unit, which completes that word. The ends lie in rows 2 to 250, in row 255
with the next unit crossing the page end, and in row 1 after a crossing
unit, in 4 KiB and 16 KiB units. The next beat is held by ``src_tvalid`` low
for one cycle and for 2 to 12 cycles, and in lanes 6 and 7 of row 255 by
``dst_tready`` low in the drain of the page before. The run fails when a hold
does not begin at the edge after the unit's last beat or is short. With the
holds taken out it gave 589 errors.

.. code-block:: text

   RESULT lane ends in rows 2 to 250 held: source 224 for 1 cycle, 224 for 2 to 12; drain 0 for 1 cycle, 0 for more
   RESULT lane ends in row 255 held: source 28 for 1 cycle, 28 for 2 to 12; drain 14 for 1 cycle, 14 for more
   RESULT lane ends in row 1 after a page end held: source 28 for 1 cycle, 28 for 2 to 12; drain 0 for 1 cycle, 0 for more
   RESULT lane ends in lane 5 held: 112
   RESULT test lane_end_stalls: 243 pages, 1032 updates, 62244 source beats, 65576 cycles, 0 errors

The results of the design and bench checks of the sign-off command on the
copies are given in the following table.

==========================  ==============================  ==========================================
RTL                         Runs                            Result
==========================  ==============================  ==========================================
release 1.0                 the 12 runs of the bench list   pass
release 1.0                 lane_end_stalls                 pass
mutant 108                  lane_end_stalls                 pass, so the mutant survives (also with
                                                            random start values, as mutants are run)
condition stuck, all bytes  lane_end_stalls                 fail, assertion ``boundary_write_lands``
release 1.0                 the 12 runs, lane_end_stalls    design check fails: 13 runs, at most 12
==========================  ==============================  ==========================================

The mutant was then run in lock step with the release 1.0 RTL on the same
inputs over all 13 runs, in Verilator and in the simulator, and every output
was compared at every ``clk`` edge. A run of the release RTL against itself
was the control, and it differed nowhere. The columns count the cycles in
which ``dst_tdata`` differs.

=====================  ========  ================  ================  ============
Comparison             Cycles    Differs, valid    Differs, valid    Macro writes
                                 high              low               that differ
=====================  ========  ================  ================  ============
Verilator, 13 runs     328,641   0                 143               806
simulator, 13 runs     317,002   0                 64                589
=====================  ========  ================  ================  ============

No other output differed, and only byte 47 differed. The new run itself made
no difference at the ports.

The mutant cannot reach a valid beat. Byte 47 of ``open_row`` is read only
as a byte that no beat has written yet: the rest of the lane word after a
unit end at columns 41 to 47, or the upper part of a deferred boundary word.
A later beat writes that byte from ``fill_data`` and rewrites the whole word
before its page can close, and after a FLUSH the byte lies past the payload
end and is zeroed. A drain reads only rows of a closed page that the next
fill may not yet write. The stale word leaves the macro once, on the read
port during the completing write, and it lands in the output queue with
``output_valid`` low only when the drain of that buffer is paused at rows 250
to 255 and the queue is empty. ``dst_tdata`` is undefined then by the
interface. The README's sentence on this mutant rests on this run.

The new run stays out of the bench list, because the list holds the 12 runs
that the sign-off command allows and the run does not kill the mutant. It
could not be joined to the back-pressure run: after that run, and after a
core reset, 16 of its drain holds came out at 0 cycles, because the drain
holds depend on the fill's timing against the drain. The run is kept as the
bench patch ``tests/cases/lane_end_stalls.patch``, which applies to a copy
of ``tb/``.

Seen in passing on the release 1.0 RTL: a fill that writes a buffer in every
cycle keeps that buffer's drain from reading, since a drain read needs a
cycle without a merge write. In ``random_4k`` the last drain read of a page
waited 275 cycles in a row, with ``dst_tready`` high in 247 of them, and
``page_splits`` had 21,329 such cycles in all. The data stay correct, but the
specification's drain of one row a cycle does not hold after back-pressure.
This is listed as open in the README.

Not checked: one seed for each run, and drain holds in lane 5, which the
layout of the fill and drain cannot reach.
