Run r32: the released layouts rebuilt with the compact derivative's scripts
===========================================================================

The compact derivative changed the floorplan, pin, band, grid, clock-tree
and post-global-placement scripts and the flow settings (a second
arrangement, the spare cells, the grid's via clean-up), all behind
parameters whose defaults are those of releases 1.0, 1.1 and 1.2.  With the
scripts of commit 40f24be, the working build ran ``make final``, ``make
eco-final`` and ``make grade-final`` with those parameters unset.  Every
stage from the floorplan on ran again, because its inputs' content had
changed (only synthesis was skipped), and the results equal the released
ones byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - md5 (run r32)
     - Released (runs r23 and r26)
   * - 1.0 final DEF
     - c2fd968d...
     - c2fd968d...
   * - 1.0 final database
     - cc12e776...
     - cc12e776...
   * - 1.1 final DEF
     - 313403e7...
     - 313403e7...
   * - 1.1 GHz grade final DEF
     - cbb7f2d9...
     - cbb7f2d9...

The grid's via clean-up (``flow/pdn_post.tcl``) removed no via on the 1.0
floorplan, and the spare cells are added only with ``MBRC_SPARES=1``.
