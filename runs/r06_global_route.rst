Run r06: pin access and global-route overflow
=============================================

The first global route stopped with DRT-0073: 2,090 macro pins had no access
point, because the macros' M4 pins lay off the routing tracks.  Macro
positions are now snapped to 2.16 um in height, which puts the pins on track.

The next global route overflowed by 30 tracks on M6 east of the coefficient
RAMs, where every coefficient bit leaves the RAMs' pin edges.  Two changes
took it to zero overflow (commit e665553 and c6194a9):

* soft placement blockages 4 um wide along the coefficient RAMs' pin edges,
  so that the placer leaves room for the pins' escape;
* lighter derates on M5, M6 and M7 (0.15, 0.1 and 0.15), set at global route
  only, so that placement stays as it was.

The snapping and blockages cost placement timing with ideal clocks, which
the repair after the clock tree recovers (+18.2 ps, r03).  With the power
grid of commit b07c4d9, ``make timing-place`` reads -54.0 ps on core_clk at
SS, on a single endpoint: the fractional-delay sum of pipe 1, from
``u_pipe1.u_fd.g_tap[4].u_mult_i.product_q[16]`` to
``u_pipe1.u_fd.y_i_q[2]``.  The next worst endpoint has +18.6 ps, so the miss
is one register that the placer put far from its multiplier, not a long path
in the RTL.  It is 4 ps beyond the trial target of -50 ps at placement, and
the routed design meets setup with +29.0 ps (r09).
