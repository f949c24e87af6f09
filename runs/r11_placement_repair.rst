Run r11: setup repair after placement
=====================================

Since the routing fixes of r06, ``make timing-place`` had read -54.0 ps on
core_clk at SS with ideal clocks, on one endpoint, and the design met setup
only after the repair that follows the clock tree.  A placed design that
relies on that repair for one path hides the next one, so the endpoint was
traced to its cause.

.. code-block:: text

   -54.0  u_pipe1.u_fd.g_tap[4].u_mult_i.product_q[16]$_DFF_P_/QN -> u_pipe1.u_fd.y_i_q[2]$_DFF_P_/D
    18.6  u_pipe1.u_image.g_tap[0].u_mult_im_q.product_q[1]$_DFF_P_/QN -> u_pipe1.u_image.out_i_q[5]$_DFF_P_/D

   Fanout  Cap   Slew  Delay   Time   Description
        3  2.4   18.5   25.9  834.7 ^ _48662_/Y (OA22x2_ASAP7_75t_SL)
       14 11.1   43.0   33.0  867.7 ^ rebuffer2862/Y (BUFx3_ASAP7_75t_SL)
        1 10.0  158.6  107.2  976.6 ^ _48673_/Y (AO32x1_ASAP7_75t_R)
                160.3    9.8  986.4 ^ u_pipe1.u_fd.y_i_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)

The endpoint is bit 2 of pipe 1's fractional-delay output register
(``u_pipe1.u_fd.y_i_q[2]``), at the end of the filter's 14-level sum.  Its
sum logic lies at x = 73 um and the image canceller that it feeds at
x = 130 um.  For every other bit the register stands beside its sum logic
and drives the 55 um wire from its own output.  Global placement put this
one at x = 129 um, beside the buffer that its timing-driven pass had put in
front of the canceller's loads (``rebuffer1529``).  Between two-pin nets a
register has no wire-length reason to sit at either end, and the placer's
last timing pass (at 18% overflow, worst slack +18.6 ps) came before it
drifted.  The sum's last gate (``AO32x1``) then drove the 54 um wire, with
a 158 ps slew.  Placement ran no setup repair, so the path stayed until the
repair after the clock tree.

The cause lies in the placement settings, and the fix is there: a setup
repair with ideal clocks after detailed placement
(``flow/place_repair.tcl``, the flow's post-placement hook), followed by
legalization.  Two other settings were tried first and changed nothing:
timing weights at a later overflow, and no register spreading.  A repair
limited to the failing path's cells reached only -28.4 ps.  The full repair
sizes the placed design for slack and area together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r10, f4e0c73)
     - After (r11)
   * - Placed, ideal clocks, worst core_clk setup at SS
     - -54.0 ps (next +18.6 ps)
     - +21.5 ps
   * - Placed, worst core_clk hold at FF before the tree
     - -1.6 ps
     - -1.6 ps
   * - Routed sign-off setup slack (slack, electrical and clocks checks)
     - +29.0 ps
     - +24.2 ps
   * - Routed sign-off hold slack at FF
     - +13.1 ps
     - +13.5 ps
   * - SLVT share of cells
     - 7.4%
     - 7.7%
   * - Equivalence of the placed netlist
     - equivalent
     - equivalent

The after column comes from the layout built at commit f1508eb (this run),
timed by ``signoff run --only slack,electrical,clocks`` (all three pass) and
by the project's clock report, Gray report and SLVT share, which pass at
both corners.  The routed setup slack is 4.8 ps lower than before, and the
worst routed path moved from a coefficient fan-out path to a multiplier's
first stage (r12).  Hold before the tree is repaired after the tree, as
before.
