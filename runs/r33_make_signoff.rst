Run r33: make signoff from a clean checkout for all four configurations
=======================================================================

A clean clone of commit e1ef2fb with an empty build folder ran ``make
signoff``: release 1.0 rebuilt and signed off, the ECO of release 1.1
applied and signed off, the 1.1 GHz grade and the compact derivative built
and signed off, each with every own script on its layout.  It took 107
minutes and every step passed.

.. code-block:: text

   SIGNOFF PASS mbrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbrc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   === signoff 1.0: 8 passed, 0 failed
   === signoff eco1: 11 passed, 0 failed
   === signoff 1100mhz: 12 passed, 0 failed
   === signoff compact: 13 passed, 0 failed
   === signoff failures: none
   44 passed, 0 failed

Every final DEF equals the one of the working build, byte for byte:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF md5
     - Same as
   * - 1.0
     - c2fd968d... (database cc12e776...)
     - releases 1.0 to 1.2, run r32
   * - 1.1
     - 313403e7...
     - releases 1.1 and 1.2, run r32
   * - 1.1 GHz grade
     - cbb7f2d9...
     - release 1.2, run r32
   * - Compact derivative
     - ad80b96b...
     - run r31

The derivative's sign-off matched run r31's recorded figures (``record``, 18
of 18 items): setup +21.1 ps and hold +12.9 ps, 69.57 mW, 5,685.1
um\ :sup:`2` of cells, die area 14,330 um\ :sup:`2`, latency 20 cycles and
2.000 samples per cycle.  Its own checks gave the figures of run r31: the
clock report (``core_clk`` 254.8 ps and 56.0 ps at SS, ``axi_clk`` 17.1 ps
after it), the Gray report (387.1 ps and 87.3 ps at SS), the SLVT share
(6.3%), the scan shift through 13 chains, the reset runs, the views check,
the path classes and the spare cell report (35 groups, 1.07%, farthest row
point 13.3 um).
