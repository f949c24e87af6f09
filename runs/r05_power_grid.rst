Run r05: static IR drop at the register files
=============================================

``signoff run --only power,ir`` on the first routed layout read 2.82% on VDD
and 2.54% on VSS against 2.5%, with the worst points at the register files.
The core M5 straps, at 5.4 um a net, cross each 6.08 um wide register file
only once a net, so each file's M4 rails were fed from one strap.

The grid then gained three M5 straps of each net over every register file,
with doubled M6 above them (commit c6194a9).  The same check passed with
71.8 mW of power, 9.2 mV (1.32%) on VDD and 7.8 mV (1.11%) on VSS.

That grid failed the floorplan check: the doubled M6 over the register files
made the grid generator add M7 pieces at x = 33.04 um, inside the first
reserved band.  The register files' extra straps now stay on M5, tied to the
core M6 straps above (commit b07c4d9).  The grid passes check_power_grid on
both nets and the floorplan check (105 of 105 items after placement).  Its IR
drop comes from the whole sign-off run of that commit (r07).
