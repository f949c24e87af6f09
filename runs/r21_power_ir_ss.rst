Run r21: power and static IR drop at SS on the released layouts
===============================================================

The specification's targets hold at SS (0.63 V, 100 C), static IR drop among
them, but runs r15 and r19 took power and IR drop at the typical corner,
which is the sign-off command's default.  The ``[power]`` table of both
released limits now sets ``corner = "SS"``.  With the layouts unchanged
(1.0 final DEF md5 c2fd968d..., 1.1 final DEF md5 313403e7...), the
``power`` and ``ir`` checks ran on each configuration with ``--record``, each
with its own output folder, at commit 06d2ef4:

.. code-block:: text

   signoff run signoff/mbrc.toml --only power,ir --record --out build/signoff-power-1.0
   signoff run signoff/mbrc_eco1.toml --only power,ir --record --out build/signoff-power-1.1

Both passed, in about 10 minutes each.

.. code-block:: text

   mbrc (1.0)
   PASS  power        8 of 8 items passed, 430 s
         total: 69.76 mW on the run test=workload, mode func, corner SS
   PASS  ir           2 of 2 items passed, 583 s
         drop/VDD: 2.1459 % (at most 2.5), 13.5 mV at u_elastic3.u_rf.u_macro (20.05, 15.024)
         drop/VSS: 1.9571 % (at most 2.5), 12.3 mV at u_elastic3.u_rf.u_macro (20.05, 14.256)

   mbrc_eco1 (1.1)
   PASS  power        8 of 8 items passed, 463 s
         total: 69.78 mW on the run test=workload, mode func, corner SS
   PASS  ir           2 of 2 items passed, 635 s
         drop/VDD: 2.1459 % (at most 2.5), 13.5 mV at u_elastic3.u_rf.u_macro (20.05, 15.024)
         drop/VSS: 1.9571 % (at most 2.5), 12.3 mV at u_elastic3.u_rf.u_macro (20.05, 14.256)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, typical (r15)
     - 1.0, SS (r21)
     - 1.1, typical (r19)
     - 1.1, SS (r21)
   * - Power on the workload
     - 71.64 mW
     - 69.76 mW
     - 71.65 mW
     - 69.78 mW
   * - of which macros
     - 61.1 mW
     - 61.08 mW
     - 61.1 mW
     - 61.08 mW
   * - of which leakage
     - 1.3 mW
     - 1.56 mW
     - 1.3 mW
     - 1.56 mW
   * - Worst static drop, VDD
     - 12.2 mV, 1.74% of 0.7 V
     - 13.5 mV, 2.15% of 0.63 V
     - 12.2 mV, 1.74%
     - 13.5 mV, 2.15%
   * - Worst static drop, VSS
     - 11.1 mV, 1.59%
     - 12.3 mV, 1.96%
     - 11.1 mV, 1.59%
     - 12.3 mV, 1.96%

The drop rose from 1.74% to 2.15% because it is now taken at SS: the same
power at 0.63 V draws about 11% more current than at 0.7 V, and the limit is
a share of the lower voltage.  The cells draw slightly less dynamic power at
SS than at the typical corner, and leakage rises from 1.3 to 1.56 mW.  The
macro power is the specification's 30 mW plus the 31.1 mW that the kit's
typical macro views give for the workload, which sign-off adds, so the macro
figures stay estimates.  The worst point is still lane 3's register file
near the south-west corner.  Both layouts stay within 2.5%, so neither
changes.  The ``power_mw`` rows of ``mbrc`` and ``mbrc_eco1`` in
``runs/signoff.csv`` come from this run.
