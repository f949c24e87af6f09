Run r04: clock slew and port buffers in the timing sign-off
===========================================================

The first ``signoff run --only slack,electrical,clocks`` on the routed design
failed two checks.

* clocks: 112 register clock pins had 110 ps of slew at the typical corner,
  against 60 ps, and one trigger port register sat 57 ps from the mean
  arrival.  The RAM clock pins, 25 fF each, hung straight on leaf nets and
  slowed those leaves.
* electrical: ``rx_rst_n0``, ``scan_out[0]`` and ``scan_out[1]`` had no port
  buffer, because repair had removed one and the chains end on their last
  flops.

Each macro clock pin now gets a buffer of its own beside the nearest leaf,
driven from the level above that leaf, and the ECO buffers every bare port
(11 ports).  After the change (commit 0696a89) the same run passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   figures: period_ns=1 setup_slack_ns=0.028688 hold_slack_ns=0.012722

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clock slew at TT
     - 110 ps
     - 37.5 ps
   * - clock skew (sign-off)
     - --
     - 25.7 ps
   * - port skew
     - 57 ps
     - 12.9 ps
   * - setup slack, func, SS
     - --
     - +28.7 ps
   * - hold slack, func, FF
     - --
     - +12.7 ps
