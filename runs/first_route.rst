.. ----------------------------------------------------------------------------
.. first_route.rst: first routed layout and whole sign-off run
.. ----------------------------------------------------------------------------

=============================================
Runs R1 and F1: first routed layout, sign-off
=============================================

Run R1 took the RTL of commit ``4542717`` through the whole flow of commit
``5bf1bed`` (``make layout``, 4 threads, 2 min 46 s): scan stitching into
16 chains of 717 to 718 flops with two lockup latches, the clock trees,
repair at both corners, routing on M2 to M7, the ECO stage and the GDS.
The flow's own figures after the ECO stage are given in the following
table.

===============================  ==================
Figure                           R1 (ECO stage)
===============================  ==================
setup at SS (ps)                 +78.3
hold at FF (ps)                  +10.5
clk skew SS / FF (ps)            20.7 / 18.0
reg_clk skew SS / FF (ps)        1.9 / 2.5
global route overflow            0
router violations                0
standard cells                   54,979
design area (um2)                23,517
===============================  ==================

Run F1 is the whole sign-off command on that layout (``signoff run
signoff/gcr_packer.toml``, 22 min 53 s). It ended SIGNOFF FAIL with 25
checks passed and four failed.

.. code-block:: text

   pass setup/func/SS: 0.09098 ns, u_planner.raw_head_select[2] to u_planner.check_low[2][7]
   pass hold/func/FF: 0.009909 ns, src_tdata[368] to u_aligner.input_data[368]
   pass port_skew/func/SS/clk: 0.007345 ns (at most 0.04685)
   fail drop/VDD: 5.6757 % (at most 2.5), 39.7 mV at u_assembler.gen_lane[4].u_buffer_b.u_macro
   fail drop/VSS: 6.2384 % (at most 2.5), 43.7 mV at u_assembler.gen_lane[2].u_buffer_b.u_macro
   fail other/rst_n: reg_rst_n: matches no crossing that an earlier entry has not taken
   fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   error run: runs/signoff.csv has no row for gcr_packer

The crossing entry for the shift mode matched nothing because the command
does not search shift, and it was dropped. The limits budget the scan
ports only in shift, so the configuration now gives them the half-period
budget that the functional SDC writes. The record had not been written.
These three were configuration faults, fixed in commit ``c5da717``.

The static drop is a real miss. The drop is worst at the page-buffer
macros, which draw 5 mW each in the middle of the die, and the M8 stripes
of the grid are 0.16 um wide. The grid is being reworked.

The project's own checks on the same layout: skew over every sink, macros
included, is at most 74.2 ps (FF, estimated parasitics), the SLVT share is
1.94%, all 16 chains shift, and no control output is unknown after reset.
The rule report found 78 violations of rule (a): trunk nets behind the
clock gates and the balance buffers were routed partly on M4 and M5.
Rules (b) and (c) showed none.
