Run r01: first synthesis at full size
=====================================

Synthesis of the whole RTL at commit 2e7cbf5, with FD_TAPS = 6 and the
functional constraints, gave these figures (``make synth``, log line FLOW-040
and the floorplan script's count of the cells' LEF areas).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 31,863
   * - Registers
     - 6,846
   * - Standard-cell area
     - 4,771.5 um2
   * - Macro area (LEF)
     - 4,965.4 um2
   * - Timing estimate at 1000 ps
     - met, 0 ps to spare

The plan expected about 48,000 placed instances.  FD_TAPS may be set from 4
to 6, and 6 is the largest, so FD_TAPS stays at 6 and the design is smaller
than planned.  No logic was added to reach the planned size.  The outline
follows from this count (r02), so it is smaller than the plan's estimate of
202.5 x 135 um.

The estimate meets the clock with no spare time, because synthesis trades
spare time for area.  The clock-skew and OCV budget after the tree is not in
that estimate, so the clock-tree run must show whether a tighter synthesis
clock is needed.
