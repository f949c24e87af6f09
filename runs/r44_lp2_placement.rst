Run r44: the second low-power revision's first placement
========================================================

The first ``eco/low_power_2.patch`` (commit 1a61a89: coefficient RAM clock
gate, held coefficient words read on a phase-index change with the compare
in the entry cycle, delay-RAM word reuse through the macro output) was
synthesized and placed by the 1.0 scripts with ``make lp2-timing-place``,
then held to the placed-design gate and the early sign-off (``make
lp2-check-placed``, ``make lp2-early``).

.. code-block:: text

   Note: [FLOW-040] 33224 cells, 7404 of them registers, area 9770.7; the clock of 1000 ps is met with 20 ps to spare
   Clock gate cells kept: 17
   slow    setup  core_clk                     25.6          0.0      14161
   fast    hold   core_clk                     -1.8        -10.9      14161
   PASS placed gate: constraints match, every endpoint is constrained, placement is legal, supplies are connected
   PASS  sdc          27 of 27 items passed, 100 s

With ideal clocks the placed design meets ``core_clk`` setup by 25.6 ps at
SS (release 1.5's first placement, run r41: +32.9 ps); the worst path is
release 1.1's, from the image canceller's band register into the first
stage of an image multiplier.  Hold at FF misses by 1.8 ps on 10 endpoints
before the clock tree and its repair, as in earlier placements.  The
placed netlist has 39,254 components against release 1.5's 38,150: the
held words add 720 flops on gated clocks (band B holds the whole
word, because release 1.1's capture registers also load in cycles without
a sample and that value reaches ``out_data``), and 240 capture flops are
gone.

What it decided: the revision's flow through placement is added to CI.
Ideal clocks do not show the clock-gate enable's margin that DR-51 is
about, because the gate's clock pin and the macro's are both ideal here;
that path is judged on the built clock tree.
