Run r46: the second low-power revision's second round of layouts
================================================================

Six layouts of the revision, each built by ``make lp2-final lp2-views``
(in build folders of their own, ``LP2_DIR=build/lp2_*``) and signed off
whole with ``signoff run signoff/mbrc_lp2.toml -D source=... -D layout=...``
on 2026-12-22, from commit 8f3070d onwards. Power is sign-off's power check
at SS over the locked streaming window (10,700 to 14,650 ns of the workload
run); the breakdowns are ``scripts/power_breakdown.py`` on each run's report.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against the one before
     - Power (mW)
     - Setup / hold (ps)
     - Verdict (besides power and record)
   * - a1
     - r45's patch with its outline, configuration and nested-tree fixes
     - 64.36
     - +36.0 / +13.6
     - clocks fail: port skew 105.6 ps at SS (at most 50); four scan
       chains start or end on held-word flops, whose clock arrives about
       100 ps behind the other port registers'
   * - rp
     - scan chains neither start nor end behind nested clock gates
       (``flow/scan_stitch.tcl``, only with ``MBRC_NESTED_GATES``)
     - 63.10
     - +26.5 / +13.9
     - pass
   * - rp0
     - the flow's power recovery after global routing (``repair_timing
       -recover_power``) at 0 and 20 ps of margin
     - not signed off
     - 
     - the recovery changed no cell at either margin, and was dropped
   * - vt
     - threshold recovery at the end of the ECO stage
       (``flow/vt_recovery.tcl``, ``MBRC_VT_RECOVERY=15``): 2,950 cells
       moved from SLVT to LVT or from LVT to RVT, 15 ps of setup slack kept
     - 62.81
     - +20.1 / +13.9
     - pass
   * - b
     - DR-51's registered skip flags and DR-54's delay-line copy
     - 63.27
     - +21.0 / +11.9
     - pass
   * - c
     - held words' clock gates beside the datapath gates on the core
       clock, with the datapath enable in theirs (no nested gate)
     - 62.64
     - +17.3 / +12.0
     - pass; all eight own checks of ``lp2/lp2_checks.mk`` pass (the clock
       report failed on b's nested trees: insertion 376.2 ps, skew
       165.9 ps at SS)

Measured savings against their estimates:

* Threshold recovery: 0.28 mW (63.10 to 62.81 mW on the same RTL; flops
  9.34 to 9.23 mW, combinational 8.54 to 8.37 mW).  The plan's estimate,
  recovery at 5% of the cells' power (DR-50), was 1.06 mW: most cells with
  SLVT or LVT thresholds lie on the multipliers' paths, which keep under
  60 ps of slack.
* DR-51 and DR-54 are fixes, not savings: they add 124 registers (skip
  flags, the delay lines' copies) and cost 0.46 mW (62.81 to 63.27).  The
  coefficient RAMs stay clocked on 5.0% and 4.1% of core edges, so the
  registered skip flags skip exactly the reads that r45's entry-cycle
  compare skipped, as ``make lp2-gating-check`` shows on every run.
* Un-nesting the held words' gates: 0.63 mW (63.27 to 62.64), from the
  clock trees that no longer repeat the datapath gates' trees.

Where the 62.64 mW of layout c goes: the specification's macro power
30.00 mW; the kit's macro views 12.46 mW, of which 11.36 mW are the
elastic buffers' register files (four times 1.48 mW: written on every lane
cycle, read on every fourth core cycle) and the delay RAMs (four times
1.36 mW: one write and one read per four-cycle slot), the accesses that
every sample needs; flops 9.32 mW, combinational cells 8.13 mW, the clock
tree 2.74 mW.  In the pipes, the multipliers take 9.09 mW, the image
coefficient delay 0.95 mW and the filter coefficient registers 0.64 mW.

Over the whole workload run (``make power-whole-lp2``, release 1.5's
limits and window) layout c draws 45.12 mW.

What it decided: layout c's RTL and settings are the revision's (commits
846497f, 7a0a611, b153374); a further measure, clock gates on the
registers that load only on a configuration change, is tried next.
