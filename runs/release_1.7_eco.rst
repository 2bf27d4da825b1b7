.. ----------------------------------------------------------------------------
.. release_1.7_eco.rst: the metal-only ECO of release 1.7 (runs)
.. ----------------------------------------------------------------------------

==========================================
Release 1.7: the metal-only ECO (runs)
==========================================

Release 1.7 adds a clearable VALID to LAST_ERROR and the revision 0x02 to ID
on release 1.6's routed database (layout C6, sign-off F21), in metal alone,
on the level ``make LEVEL=error_clear``. The plan is section 18 of the
specification, and its review section 7 of the design review. Every run
used the router with four threads except E3, which used eight.

1 Spares and first route (run E3)
=================================

The patched copy was synthesized with the level's own script (the
synthesis netlist gains ``clear_request`` and ``clear_armed``), and the
nets of release 1.6 that carry the decode terms were found by comparing
net functions of the routed netlist with that synthesis under random
patterns. The 18 gates of ``eco/error_clear_spares.txt`` took spares of
clusters r6c4 to r6c8, 0.6 to 31.2 um from the middle of the cells that
they join, and the two flops joined chain 10.

E3 edited the routed database, destroyed the wiring of the touched nets,
and ran the incremental global route and a detailed route on the whole
database. It routed in 11 s with no violation and left the flow's slacks
at +122.2 ps of setup at SS and +10.1 ps of hold at FF, release 1.6's. The
change report showed that the router had also rerouted ten nets that the
change did not touch, among them a ``reg_clk`` leaf and a scan enable
leaf::

    rerouted not touched: ['_1239_', 'clknet_leaf_5_reg_clk', 'net1378', 'net2548',
      'scan_enable_1_27', 'u_assembler._01055_', 'u_registers._0348_', ...]

Its cone check against the patched synthesis also found read data bit 0
wrong at STATUS: the table had moved pin A1 of ``u_registers._2119_``, the
enable's term, in place of A2, the data's. The table was corrected.

2 Held wiring (run E4)
======================

From E4 the route runs in a session of its own from the edited DEF, with
every untouched net turned into special wiring of the same shapes, which
the router leaves in place, and only the touched nets' wiring is spliced
back. The route took 7 s with no violation, and the change report then
lists only the touched nets. The route was also kept to M2 to M6, since
E3's wiring reached M7 on four new nets and the ``reg_clk`` leaf.

========================  ============  ============
Figure                    E3            E4
========================  ============  ============
Nets rerouted, untouched  10            0
Highest layer used        M7            M6
Router violations         0             0
Route time                11 s (whole)  7 s
========================  ============  ============

3 Register names (runs E4 to E7)
================================

Sign-off's equivalence pairs registers by instance name. E4 kept the spare
names and failed VALID's next state, with the two new registers and the
two spare flops without a partner::

    fail registers: 1 of 11535 registers' next states differ from the
      synthesised netlist: u_registers.last_error_valid
    note: 2 registers of the synthesised netlist have no partner:
      u_registers.clear_armed, u_registers.clear_request

E5 renamed the flops ``u_registers.clear_request`` and
``u_registers.clear_armed`` and read the same, since synthesis names the
instances with a suffix. E6 took the synthesized instance names
(``u_registers.clear_request$_SDFF_PP0_``, ``u_registers.clear_armed$_DFF_P_``),
and VALID's next state was then proved, but ``clear_request``'s was not: the
table took the register reset from ``u_registers._0794_``, a read decode
net, in place of the top-level ``_0794_``. A random-pattern comparison of
the two cones with the decode held near word 0x00E found 20 mismatches in
8,192 patterns, all with the register reset active. E7 takes the reset from
its buffered copy ``net1376``, which keeps the spare map of E4, and
equivalence and the rtl check passed.

4 Masks (run E7)
================

E7's frozen comparison kept M1 among the unchanged layers and failed on it::

    fail layer/M1: 48 changes: _0058_ (VIA12 new at 121.095 164.583), ...

Each V1 via to a cell pin has its pad on M1, so M1 changes with V1, and the
configuration keeps V6 to M9. The frozen comparison then passed, with
cells_added and cells_removed 2 (the renames), cells_resized and
cells_moved 0 and nets_rerouted 49. The change report of the final layout
gives the shapes added and removed on each layer.

=======  ============  =======
Layer    Shapes added  Removed
=======  ============  =======
M1       128           106
V1       128           106
M2       746           486
V2       319           159
M3       759           362
V3       146           47
M4       372           82
V4       90            4
M5       408           17
V5       108           4
M6       163           6
=======  ============  =======

A metal piece counts once for each wire segment or patch and once for each
via pad on it. V6 to V8 and M7 to M9 have no change.

5 Sign-off (run F24)
====================

F24 ran ``signoff run signoff/gcr_packer_error_clear.toml --record`` on
layout E7 with the committed patch, beside a landing check, in 36 min 18 s,
and ended::

    PASS  frozen       11 of 11 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS gcr_packer_error_clear: 31 passed; not applicable: antenna, levels, record

Its frozen figures were cells_added 2, cells_removed 2, cells_resized 0,
cells_moved 0 and nets_rerouted 49. The own checks on E7, with F24's
parasitics, passed: floorplan, LEF, pin order, timing model, skew, SLVT,
rules, scan (16 chains of 719 to 721 flops, the two used flops behind their
scan muxes), four-state reset, spares (18 in use, 472 free) and hold buffers
(886 and 584 port cells).

The new paths in sign-off, by class (``runs/timing_classes_F24.txt``
against ``runs/timing_classes_F21.txt``), changed as follows. The read
data of word 0 passes one more gate, and the request's and VALID's paths
are new members of their classes.

=========================================  ==========  ==========
Class, check                               F21 (ps)    F24 (ps)
=========================================  ==========  ==========
axil and clk/reg_clk, setup at SS          +223.9      +209.2 (``rdata_q[0]``)
axil and clk/reg_clk, hold at FF           +10.5       +14.2
unit registers > registers, hold at FF     +18.3       +16.2
unit registers > top, setup at SS          +684.2      +647.2 (``flush_seen`` SI)
port ``src_``, hold at FF                  +10.1       +9.7
port ``dst_``, setup at SS (block worst)   +128.9      +129.1
=========================================  ==========  ==========

The ``src_`` ports lost 0.4 ps of hold at FF, since the ``clk`` leaf that
gave up the request flop's clock pin was routed again. The block's worst
hold at FF (+9.0 ps, ``unit top > planner``) is unchanged.

6 Against release 1.6
=====================

The following table gives the figures of the ECO beside release 1.6's.

==============================  ====================  ====================
Figure                          Release 1.6 (F21)     Release 1.7 (F24)
==============================  ====================  ====================
Setup at SS                     +128.9 ps             +129.1 ps
Hold at FF, at SS               +9.0 ps, +26.8 ps     +9.0 ps, +27.0 ps
Clock skew, SS and FF           69.5 ps, 48.3 ps      69.5 ps, 48.3 ps
``reg_clk`` insertion, SS       255.9 ps              259.8 ps
Workload power                  192.66 mW             192.67 mW
Static IR drop                  1.52% (10.61 mV)      1.52% (10.61 mV)
DRC, router violations          0, 0                  0, 0
Antennas                        no rules in the kit   no rules in the kit
Wire length                     522,388 um            523,314 um
Layout run time                 2 min 37 s            about 40 s
==============================  ====================  ====================

The ECO's stages took 1 s (edit), 7 s (route of the touched nets), 10 s
(checks, parasitics and timing) and 14 s (GDS), against 157 s for release
1.6's stages. The power rises by 0.01 mW, within the run's rounding of
activity.

Not run: flat timing inside a chip top, and a gate-level simulation of the
clear itself beyond sign-off's gate-level runs of the bench.
