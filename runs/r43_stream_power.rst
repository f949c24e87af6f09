Run r43: power while streaming on releases 1.1 and 1.5
======================================================

Sign-off's power check ran alone over the locked streaming window (10,700
to 14,650 ns of the workload run, after alignment and inside the bench's
throughput measurement, with its three triggers) on the routed layouts of
release 1.1 (final DEF md5 313403e7) and release 1.5 (926a34a7), both
rebuilt from the committed scripts at commit a47edb4:

.. code-block:: text

   signoff run signoff/mbrc_lp2.toml --only power -D source=build/eco1 -D layout=build/eco1/final --out build/signoff/lp2_power_eco1
   signoff run signoff/mbrc_lp2.toml --only power -D source=build/lp -D layout=build/lp/flow/final --out build/signoff/lp2_power_lp

(``make power-stream-eco1`` and ``make power-stream-lp`` now run the same
checks into folders of their own.)  ``scripts/power_breakdown.py`` broke
each report down by class, unit and, in the pair pipes, by function
(``runs/power_stream_eco1.txt`` and ``runs/power_stream_lp.txt``, written by
``make power-report-file``).

.. code-block:: text

   note: activity is counted from 10700 to 14650 ns of the run's 14682
   figures: power_mw=82.393     (release 1.1)
   figures: power_mw=71.756     (release 1.5)

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.1
     - Release 1.5
   * - Specification's macro power
     - 30.00
     - 30.00
   * - Macros, the kit's views
     - 31.56
     - 20.77
   * - Flops
     - 9.60
     - 9.61
   * - Clock tree
     - 2.94
     - 2.71
   * - Combinational
     - 8.30
     - 8.67
   * - Total
     - 82.39
     - 71.76

In the window every macro but the register files' write ports is clocked
on every core edge in release 1.1.  Release 1.5's gates cut the delay RAMs
to 0.750 of core edges (write, read A, read B in each slot) and the
register files' read clocks to 0.250, so its macros draw 10.79 mW less.
The coefficient RAMs stay clocked and enabled on every cycle in both
(2.69 mW each, plus 0.21 and 0.32 mW of output switching in release 1.5).

The pipes hold 4,977 of the 6,850 flops (8.12 mW of 9.61 in release 1.5)
and 22,830 of the combinational cells (8.01 of 8.67 mW).  By function the
multipliers take 9.56 mW (partial products 7.25, product adders 2.31), the
tap lines and operand selects 2.07, the coefficient registers 1.90 (capture
at the RAM 0.60, the filter's copies 0.38, the image canceller's five-stage
delay 0.92) and the sums 1.22.  The coefficient registers are clocked on
every cycle and about half their bits change on each, because the bands
alternate.  The pipes' configuration registers never change in the window
and cost 0.13 mW of clock pins.

What it decided: release 1.5 misses 60.0 mW by 11.8 mW while streaming, and
DR-46's estimate of about 70 mW was 1.8 mW low.  The coefficient RAMs'
clocks (5.38 mW) and the delay RAMs' second reads (2.69 mW) are the largest
items that a design change can move; the coefficient registers (1.90 mW)
come next.  The plan's second low-power revision section takes these
measures and estimates about 61.5 mW with sizing recovery.  The power breakdown's new pipe
function check fails on a flop without a function
(``case-power-pipe-functions``).
