Run r02: floorplan and placement at 50% utilization
===================================================

``make place timing-place`` at commit 2e7cbf5 sized the outline, placed the
macros and pins by query, built the power grid with the three reserved M7
bands, swapped the scan flops, placed the cells and stitched the 13 chains.

The outline came out at 3210 sites by 428 rows, 173.340 x 115.560 um, which
is exactly 3:2 on the site and row grid.  Cells, macros and taps fill 49.7%
of it by the floorplan script's count (4,771.5 + 4,965.4 + 220.3 um2), and
52% after the scan swap and placement.  The placed design holds 37,811
instances, of which 3,610 are tap cells and 10 are macros.

Timing with ideal clocks, wires estimated from placement, 5% derates, 10% on
the macros and the specification's uncertainties:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - core_clk
     - axi_clk
     - rx_clk0 to rx_clk3
     - Crossings (max delay)
   * - SS
     - setup WNS
     - +28.4 ps
     - +494.3 ps
     - +1884.5 ps or more
     - +592.1 ps
   * - SS
     - hold WNS
     - +13.5 ps
     - +27.8 ps
     - +53.9 ps or more
     - --
   * - FF
     - hold WNS
     - -0.5 ps (one endpoint)
     - +14.6 ps
     - +3.6 ps or more
     - --

The worst setup paths run inside the pipes, from the filter's negation flags
into its output register and from the filter output into the image
canceller's first multiplier stage.  The trial target (core_clk within 50 ps
of the period, other clocks met) is met with 28 ps to spare, so no RTL change
was made for timing.  The one hold miss at FF is left to hold repair after the
clock tree.

``make check-floorplan`` passed 64 of 64 items at the floorplan and 105 of
105 after placement.  ``make early`` gave SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passing, and ``make equivalence``
proved the placed netlist equal to the RTL.
