Run r08: the project's own checks on the routed layout
======================================================

At commit b07c4d9, on the routed layout of ``make final``, the project's own
scripts measured what the sign-off command does not.  Each passed.

Gray pointer buses (``make gray-report``), delay from the launch clock's edge
at its port to the first synchronizer stage, and the bit-to-bit spread, in
ps:

.. list-table::
   :header-rows: 1

   * - Bus
     - SS delay
     - SS spread
     - FF delay
     - FF spread
   * - lane 0 write / read
     - 201.4 / 372.9
     - 46.3 / 76.0
     - 100.8 / 205.6
     - 19.9 / 36.4
   * - lane 1 write / read
     - 192.1 / 375.4
     - 35.6 / 78.2
     - 96.2 / 207.6
     - 15.3 / 37.7
   * - lane 2 write / read
     - 184.5 / 377.7
     - 41.4 / 70.4
     - 90.4 / 207.4
     - 17.5 / 33.9
   * - lane 3 write / read
     - 192.6 / 379.6
     - 41.6 / 73.5
     - 94.2 / 208.2
     - 17.4 / 35.2

Every bus stays within 800 ps and 200 ps at both corners.

Clock trees (``make clock-report``), with 5% derates and common-path credit,
in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
   * - core_clk
     - 258.2
     - 52.4
     - 154.3
     - 32.6
   * - axi_clk
     - 253.8 (mean 12.6 from core_clk)
     - 36.9
     - 149.1 (mean 4.4 from core_clk)
     - 20.1
   * - rx_clk0 to rx_clk3
     - 52.1 to 68.2
     - 6.0 or less
     - 28.9 to 39.5
     - 3.7 or less

All clocks stay within 350 ps of insertion and 80 ps of skew, and axi_clk's
mean arrival within 25 ps of core_clk's.

The SLVT share (``make vt-share``) is 7.4% of the standard cells (2,761),
against 35%.  The scan shift simulation (``make scan-sim``) shifted random
bits through all 13 chains at 100 MHz (762 or 763 flops in chains 0 to 7, 563
in chain 8, 23 in chains 9 to 12) and read every bit back.  The four-state
reset simulation (``make reset-x``) found none of the eight control outputs
unknown in 920 checks on the RTL and the synthesized netlist.
