Run r41: the low-power revision's first layout, signed off
==========================================================

After the plan's review (DR-46 to DR-49), the revision was built once by the
1.0 scripts on the patched copy (``make lp-final`` at the commits before
e1fc745, with the clock-tree changes of e1fc745 in the working tree;
``MBRC_MACRO_GATES=8``) in release 1.1's outline, pins and bands.  No stage
was run twice and no setting was tried; the layout closed as it was.

* Placement (``make lp-timing-place``, ideal clocks): ``core_clk`` setup
  +32.9 ps at SS, hold -4.6 ps at SS and -9.5 ps at FF, which the repair
  after the clock tree closes; the gate enables +261 ps setup at SS and
  +89 ps hold at FF or more.  ``make lp-check-placed`` passed.
* Clock tree: the eight macro clock gates were found, hung on the register
  tree beside the nearest leaf and sized: ``ICGx5p33DC`` for delay RAMs 0
  and 1 and register files 0 and 1, ``ICGx8DC`` for the others, each macro
  pin within 6 ps of its leaf's registers at SS by the tree stage's estimate.
* Global route: no overflow left, M3 at 25.2%.  Detailed routing and the
  timing ECO: 0 violations.  Final DEF md5 926a34a7.

``signoff run signoff/mbrc_lp.toml --out build/signoff/mbrc_lp`` first
passed every check but ``record`` (no row yet), and the same run with
``--record`` at commit e1fc745 gave SIGNOFF PASS and wrote the row into
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  power        8 of 8 items passed
   PASS  mutants      2 of 2 items passed
         all: 100 % (at least 85), 30 of 30 caught (12 set aside by rule and redrawn)
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.0914 % (at most 2.5), 6.88 mV at u_elastic3.u_rf.u_macro
         drop/VSS: 0.99714 % (at most 2.5), 6.28 mV at u_elastic3.u_rf.u_macro
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1266 of 21914 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed
         power_mw: 51.472 (at most 60)
   figures: power_mw=51.472 setup_slack_ns=0.030874 hold_slack_ns=0.012055
   SIGNOFF PASS mbrc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power against release 1.1, from the sign-off figures (1.1: run r40 on its
layout, IR drop from run r21):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (mW)
     - Revision (mW)
     - Change
   * - ``power_mw``
     - 69.78
     - 51.47
     - -18.30
   * - ``macro_power_mw`` (with 30.00 of the specification's)
     - 61.08
     - 42.82
     - -18.26
   * - ``clock_power_mw``
     - 1.68
     - 1.54
     - -0.15
   * - ``sequential_power_mw``
     - 4.28
     - 4.27
     - -0.01
   * - ``combinational_power_mw``
     - 2.73
     - 2.85
     - +0.11
   * - ``leakage_power_mw``
     - 1.56
     - 1.56
     - 0.00
   * - IR drop, worst rail
     - 2.15% (13.5 mV)
     - 1.09% (6.9 mV)
     - -1.06%

Each measure against its estimate (``runs/power_eco1.txt`` and
``runs/power_lp.txt``):

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate (mW)
     - Measured (mW)
   * - Register files' read clocks gated
     - 9.93
     - 9.93 (3.365 to 0.882 mW in each register file; read clock edges on
       0.077 of core cycles)
   * - Delay RAMs' clocks gated
     - 8.34
     - 8.32 (2.694 to 0.613 mW in each; clock edges on 0.226 of cycles)
   * - The gates' own power less the idle macro clock wires
     - about +0.05 - 0.08
     - clock tree -0.15 (the eight gates replace eight macro clock buffers,
       and the gated wires switch less)
   * - Total
     - about -18.3
     - -18.30 (the new layout also moves combinational power by +0.11)

The own checks on the layout (``make`` of each target), all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan-lp``
     - floorplan, placed and final DEFs: outline, pins, macros, bands,
       straps, layers, chains; the 405 pin shapes equal 1.1's
   * - ``gray-report-lp``
     - worst delay 371.4 ps and spread 73.6 ps at SS, 206.5 and 35.6 ps at FF
       (``runs/gray_report_lp.txt``)
   * - ``clock-report-lp``
     - ``core_clk`` 6,158 sinks with the ten macro clock pins, insertion
       259.1 ps, setup skew 62.1 ps at SS; the gated macro pins from 7.7 ps
       before to 17.0 ps after the register mean; ``axi_clk`` 5.5 ps after
       ``core_clk``; lanes at most 89.3 ps and 5.0 ps
   * - ``vt-share-lp``
     - SLVT 7.2% of 37,064 standard cells
   * - ``scan-sim-lp``
     - 13 chains shifted through
   * - ``reset-x-lp``
     - no control output unknown after reset, on the RTL and the netlist
   * - ``views-check-lp``
     - pass
   * - ``path-classes-lp``
     - with sign-off's parasitics: setup at SS multiplier +30.8, coefficient
       fan-out +33.4, register logic +44.5, macro input +54.4, macro clock
       gate enable +281.2 ps; hold at FF macro input +21.1, macro clock gate
       enable +104.9, scan +11.6 ps
   * - ``lp-ports-check``
     - every output port equal at both ``core_clk`` edges in all twelve of
       1.1's bench runs (330,726 samples)
   * - ``lp-gating-check``
     - every gated macro clock edge matched to an access in every run, and
       every gate open in the 128 cycles of the scan run
