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

The snapping and blockages cost placement timing with ideal clocks (core_clk
WNS went from +28 ps to -30 ps at SS), which the repair after the clock tree
recovers (+18.2 ps, r03).
