Run r17: the band mute ECO layout
=================================

With the fixes of r16 (commit 7c74c12), ``make eco-final`` added 109 cells
and touched 220 nets, and the router left no violation.  The largest step
from a cell's computed spot to its legal site was 29.2 um: cells whose
loads lie on both sides of a coefficient RAM have their spot inside the
macro, and are placed at the nearest free row beside it.  The sign-off
command's logic, layout and timing groups then passed on the result.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1266 of 21906 compare points rest on 20000 random cycles
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: cells_added=109 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=271

The router laid 271 nets anew: the 220 that the ECO touched and 51 of their
neighbours.  Both figures lie within the ECO's goals of 250 cells and 460
nets, twice its estimate.

Slack per mode and corner, before (sign-off's slack check on the 1.0
layout, the layout of release 1.0) and after the ECO, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, SS
     - +24.2
     - +24.2
     - +35.2
     - +35.2
   * - func, TT
     - +269.5
     - +269.4
     - +22.2
     - +22.2
   * - func, FF
     - +322.7
     - +322.8
     - +13.5
     - +13.5
   * - shift, SS
     - +354.1
     - +354.0
     - +35.2
     - +35.2
   * - shift, TT
     - +475.1
     - +475.0
     - +22.2
     - +22.2
   * - shift, FF
     - +544.0
     - +544.1
     - +13.5
     - +13.5

The worst paths of the block are not touched.  ``make eco-paths``, with the
parasitics of these runs, gives the paths into the output register and
through the ECO cells:

.. code-block:: text

   SS into the output register setup: worst 710.7 ps, u_pipe0.u_image.out_i_q[2] -> u_output.out_data[2]   (1.0)
   SS through the ECO cells setup: worst 381.3 ps, u_regs.mute_q[2] -> u_output.out_data[63]
   SS through the ECO cells hold: worst 88.0 ps, u_pipe1.u_image.out_q_q[0] -> u_output.out_data[46]
   FF through the ECO cells setup: worst 686.4 ps, u_regs.lane_ready_q[0] -> u_regs.r_data_q[0]
   FF through the ECO cells hold: worst 35.8 ps, u_pipe1.u_image.out_q_q[0] -> u_output.out_data[46]

The worst new path runs from a ``MUTE`` flop near the register slave across
the block to pipe 1's half of the output register: 215.6 ps from the flop
over about 100 um of wire, 150.3 ps in the select gate, then the buffer and
the gate, with 381.3 ps to spare.  The gates went where the path classes of
r12 put the block's most margin, the output register's inputs, so the ECO
leaves the multiplier and coefficient classes as they were.

The layout picture with the 109 cells marked is ``doc/images/eco1_layout.png``
(``make eco-image``):

.. image:: ../doc/images/eco1_layout.png

The bench, coverage, mutants, gatesim, power and
record checks did not run here, since the patched bench was not written
yet; the whole sign-off of the ECO follows in a later run.
