.. ----------------------------------------------------------------------------
.. macro_clock_lead.rst: hold buffers by cause, macro clock lead
.. ----------------------------------------------------------------------------

=============================================
Runs R3 to R5 and F5: hold buffers by cause
=============================================

The layout of run R2 carried 7,923 hold buffers, about an eighth of its
63,259 placed instances, and its hold slack at FF was +7.4 ps in sign-off
run F3. ``flow/hold_report.tcl`` was written to find where they serve. It
reads the routed database, extracts it, and counts each hold buffer under
the classes of every timing endpoint in its fan-out cone, with the start
of the path deciding between an input port and a flop. It also gives the
clock arrival at each macro clock pin against the mean arrival at the
flops that launch into its inputs. Its count on R2 is this.

.. code-block:: text

   Hold buffers in build/layout/final.odb: 7923
   endpoint class                                buffers   share
   macro buffer lanes                               2438   30.8%
   scan path                                        2131   26.9%
   input port src                                   1368   17.3%
   macro length table                                613    7.7%
   input port len                                    607    7.7%
   flop to flop                                      330    4.2%
   macro queue                                       322    4.1%

The macro inputs took 3,373 buffers (42.6%). On R2 every macro clock pin
arrived 0 to 10 ps at FF before its launching flops, because the tree
balanced the macros with the flops, and the macros need 50 ps of hold
against about 10 ps for a flop. In the clock-tree stage, before hold
repair, the worst macro input missed by 37.6 ps at FF against the target
of repair (hold, 8 ps uncertainty and 25 ps of margin). The scan paths
(``QN`` to ``SI`` between neighbours in shift) and the input ports
(budgets with a hold delay of 0 at the mean arrival) take most of the
rest, and the macro lead does not touch them.

The lead was derived in the gcr_packer specification, section 7: 40 ps at
SS, bounded by the skew limit of 80 ps over every sink. Three ways were
tried at the clock-tree stage and judged after routing and the ECO.

* R3 moved each macro clock buffer up to two levels up the tree, to the
  tap whose arrival came nearest to the target. The leads reached 12 to
  67 ps at SS, the added loads slowed the trunk nets, the skew over every
  sink rose to 76 ps at the clock-tree stage, and the port registers'
  deviation from the mean grew from 7.0 to 17.1 ps, which added about 550
  hold buffers on the ``len_`` inputs. Not adopted.
* R4 takes out the buffer that the tree builder had put behind each macro
  clock buffer and sizes the macro clock buffer for the target. Every
  macro took the largest size, BUFx12f, and came 20 to 30 ps at SS and
  11 to 20 ps at FF ahead of its launching flops. The trunk and the
  flops' leaves stay as built. Adopted.
* R5 did what R4 does and also moved each macro clock buffer beside the
  tree buffer that drives it. The buffer then drives the long wire, and
  the macros came later than in R4. The count rose to 8,175. Not adopted.

The count on R4 is this.

.. code-block:: text

   Hold buffers in build/layout_lead/final.odb: 6140
   endpoint class                                buffers   share
   macro buffer lanes                               1615   26.3%
   scan path                                        1504   24.5%
   input port src                                   1413   23.0%
   input port len                                    614   10.0%
   macro length table                                479    7.8%
   flop to flop                                      232    3.8%
   macro queue                                       202    3.3%

Run F5 is the whole sign-off command on the layout of R4 (flow of the
commit that adds this record). Every check passed except the record check,
because setup slack moved by 19.9 ps against the 18.7 ps that the record
allows. The five own checks passed on the same layout, with the sign-off
command's parasitics. The figures before and after are given in the
following table.

=====================================  ============  ============
Figure                                 R2, F3        R4, F5
=====================================  ============  ============
hold buffers                           7,923         6,140
of which at macro inputs               3,373         2,296
placed instances (taps, macros)        63,259        61,490
setup slack at SS (ps)                 +74.8         +94.7
hold slack at FF (ps)                  +7.4          +5.8
hold slack at SS (ps)                  n/a           +19.1
skew over every sink, SS / FF (ps)     25.9 / 18.6   47.1 / 29.5
skew over the registers, SS (ps)       20.2          20.3
port registers from the mean (ps)      8.5           8.8
power, workload (mW)                   208.4         208.1
static drop, worse rail (%)            1.66          1.66
=====================================  ============  ============

The lead is adopted. It removes 1,783 hold buffers (22.5%) and adds 19.9 ps
of setup slack. The paths out of the macros, which now launch earlier,
gained 52 ps in the flow's extraction (135.6 to 187.9 ps).
Hold slack at FF is 1.6 ps lower and stays positive. The skew over every
sink rose to 47.1 ps, within 80 ps. The lead reached is about half the
target, so 2,296 buffers still serve macro inputs. A larger lead needs the
macro clock buffers on an earlier tap without loading the trunk, such as a
separate branch from the root for each macro group, which was not tried.
Uncertainty, derates, budgets and the repair margins are unchanged. The
figures of the flow's own reports for the three runs are in the run table.

Run F6 was ``make signoff`` with ``--record`` as one command in a clean
clone of commit ``d92c210`` (19 min 55 s). It rebuilt synthesis, the
layout (its DEF equal to R4's byte for byte) and the hand-off views, and
the sign-off command ended SIGNOFF PASS with 28 checks passed. The views
equalled the committed ones (8 of 8), and the figures, equal to F5's, were
written to ``runs/signoff.csv``. The lock check was not applicable there,
because the clone lay outside the project's usual folder and found no lock
to compare. All eight own checks passed, the three checks of the views
among them.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gcr_packer: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
