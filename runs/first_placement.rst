.. ----------------------------------------------------------------------------
.. first_placement.rst: planner prefix sum at global placement
.. ----------------------------------------------------------------------------

=============================
Run P1: first placement
=============================

The first placement of the full netlist (RTL of 13:45, before commit
``f977fe4``, flow of commit ``66ba632`` without electrical repair) closed
at SS with a worst setup slack of -61.1 ps and a TNS of -212.4 ps. The
four worst endpoints were all in the planner.

.. code-block:: text

   slack   cells  wires  levels  startpoint                endpoint
   -61.1   843.6  5.3    24      u_planner.half_high[0]    u_planner.prefix_minus_total[17]
   -52.5   822.1  5.1    23      u_planner.half_high[0]    u_planner.prefix_minus_total[16]

The path was 24 levels of full adders and no wire. The prefix stage formed
``0 - low - high`` from two registered half sums, which synthesis built as
two ripple subtractors in series. The sum of the halves now stays in the
prefix stage and its negation moves into the loop registers' input, so each
stage holds one carry chain and the page-end loop still adds without a
subtractor.

=================  ========  ========
Figure             Before    After
=================  ========  ========
WNS (ps)           -61.1     -181.8
planner path (ps)  -61.1     +14.4
=================  ========  ========

The planner path met, but run P2 (the same netlist with electrical repair
added to the placement script) showed the reset-to-port paths, which the
missing repair had hidden.
