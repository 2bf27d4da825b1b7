.. ----------------------------------------------------------------------------
.. mapping_bubble.rst: map_valid gap found by the testbench
.. ----------------------------------------------------------------------------

====================================
Run B1: mapping update gap
====================================

The testbench of commit ``f3d7f91`` failed three runs on the RTL of
commit ``f977fe4``: ``crc_errors``, ``length_errors`` and
``backpressure``. In each, ``map_valid`` fell for one cycle while updates
waited and ``map_ready`` was high, which the interface does not allow.

.. code-block:: text

   length_errors  cycle 141   map_valid=0 map_ready=1, slot 18 due at edge 9
   crc_errors     cycle 1791  four pops after a one-cycle stall, then a gap
   backpressure   cycle 9225  queue full for 3,000 cycles, gap after 4 pops

Two causes were found in the queue. A pop frees its prefetch slot one edge
later and the refill returns three edges after that, so a stream needs five
slots, and the queue had four. A push also won its bank over a fetch, so
sparse pushes could take a fetch cycle that was never regained. The queue
now holds five prefetch slots, and pushes wait in a two-entry write buffer
that yields to a fetch unless it is full. Assertions check that the buffer
never overflows and that no entry is fetched before it is written.

=========================  ==========  ==========
Bench run                  Before      After
=========================  ==========  ==========
crc_errors                 FAIL (58)   PASS
length_errors              FAIL (1)    PASS
backpressure               FAIL (15)   PASS
other nine runs            PASS        PASS
=========================  ==========  ==========

The after column is ``signoff run ... --only design,bench`` on commit
``4542717``.
