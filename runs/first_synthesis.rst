.. ----------------------------------------------------------------------------
.. first_synthesis.rst: cell count of the first full-size synthesis
.. ----------------------------------------------------------------------------

==========================
Run S1: first synthesis
==========================

The first synthesis of the complete RTL ran at SS, 0.937 ns, with kept
registers and the flops mapped for the scan swap (``make synth``, high
effort, 4 threads, RTL of commit ``f977fe4``). It decided the planned size.
The counts per top-level instance are given in the following table, taken
from ``build/synth/cells.txt``.

=====================  ========  ======  ======  ======
Instance               Cells     Flops   Gates   Macros
=====================  ========  ======  ======  ======
``u_assembler``        16,570    4,355   2       16
``u_aligner``          9,375     2,608   0       0
``u_planner``          6,070     2,299   17      4
``u_crc``              3,716     113     0       0
``u_queue``            3,123     904     5       2
``u_registers``        1,632     361     0       0
top and synchronizers  203       61      0       0
total                  40,689    10,701  24      22
=====================  ========  ======  ======  ======

The plan estimated 45,000 placed instances with the tree and repair
buffers. First placement added 3,614 cells (3,578 buffers and inverters,
36 ties), which gives 44,325 placed instances without taps, so the planned
size in the specification was corrected to about 44,000. The CRC checker
came out at a third of its estimate and the aligner and page assembler
above theirs. Nothing was added or removed to reach a count, and W stays 8.

After the timing fixes of run P3 the count is 41,013 cells and 11,483
flops (commit ``4542717``), the extra flops being the reset copies, the
registered read selects and the split sums.
