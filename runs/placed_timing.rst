.. ----------------------------------------------------------------------------
.. placed_timing.rst: reset fanout and read path at placement
.. ----------------------------------------------------------------------------

=====================================
Runs P2 and P3: placed timing closed
=====================================

Run P2 placed commit ``f977fe4`` with electrical repair after global
placement (flow of commit ``66ba632``). Worst setup slack at SS was
-181.8 ps and TNS -445.6 ps.

.. code-block:: text

   slack    cells  wires  levels  startpoint                    endpoint
   -181.8   450.5  166.5  12      u_core_reset.second_stage     dst_tvalid
   -102.1   817.2  114.6  21      u_assembler.read_buffer       u_assembler.output_data[0][435]
   -13.2    757.5  78.0   17      u_planner.loop_tag            u_planner.open_page[18]

The synchronized core reset reached every flop, and each port's ready or
valid was ANDed with that same net, so ``dst_tvalid`` sat behind ten
buffers spread across the die against a 489 ps budget. The page select of
the drain fanned out to every bit of the read mux, and the planner added
one to the page base after the segment-table mux.

The fixes, in the RTL of commit ``4542717``:

* Each synchronizer output loads one copy per unit and one per port
  interface, and each port gate is a single gate on the copy and the
  synchronizer output, beside its pin.
* The drain uses one-hot byte selects registered a stage early, and a
  one-hot drain select keeps the decision off the loaded page select.
* The segment table holds PAGE_BASE + 1, the planner sums are split at
  register boundaries, and the CRC block term is kept in eight parts.

Several intermediate rewrites (tree adders and prefix compares) were undone
by synthesis, which rebuilt them as ripple adders; only splits at register
boundaries held. Run P3 placed the result.

=================  ===========  ===========
Figure             P2           P3
=================  ===========  ===========
WNS (ps)           -181.8       +44.9
TNS (ps)           -445.6       0
worst endpoint     dst_tvalid   u_crc.state[31]
cells              40,689       41,013
design area (um2)  22,199       22,511
=================  ===========  ===========

Synthesis estimates its slack without the SDC's 5% derate, so it leaves
little margin after placement. That was not changed in this round.
