Run r34: a trial of the fix's stages before the review
=====================================================

The connection stage and the held-wiring route of the trigger-mask fix were
run once on the planned mapping (the scripts of commit 02bc35f, with the
plan's first mapping of 10 gates and one flop) before the plan was
reviewed, to see whether the router could route the changed nets with every
other wire held.  The plan asks for the review before the first ECO run, so
this run came too early.  Its layout was not signed off or used, and the
review (DR-40 to DR-45) then changed the mapping (a buffer on the mask
ahead of the trigger gate) and the checks around it before the first
sign-off run (r35).

What it showed:

* The connection script found every net by query, and all ten joined
  nets of release 1.3 lie on M1 to M4 (``held_wiring.py layers``).
* The first scratch DEF failed to read: a special net takes no
  ``NONDEFAULTRULE`` (``DEFPARS-5500`` on a clock net held as special
  wiring).  The hold step now drops the rule from held nets and keeps their
  shapes at their widths.
* With that fixed, 41,107 nets were held as special wiring and 26 nets were
  routed in 43 s, with two violations in the first passes and none at the
  end.  Every routed net stayed on M1 to M4.

.. code-block:: text

   held_wiring: 41107 nets held as special wiring, 26 nets left to route in build/eco2/work/scratch.def
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   held_wiring: 26 routed nets spliced into build/eco2/work/routed.def

Not checked in this run: timing, the frozen layers, DRC and LVS.
