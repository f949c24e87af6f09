RTL freeze
==========

The RTL is frozen at commit 82fe8e6.  Its last change to ``rtl/`` is commit
d8b5a60, which narrowed the Gray step assertions.  The whole sign-off of r07
and the own checks of r08 called for no further RTL change.

The outline that 50% utilization gave at the first synthesis is fixed with
it: 173.340 x 115.560 um (3210 sites by 428 rows, 20,031.2 um2), exactly 3:2
on the site and row grid.

A later RTL change needs a reason from a report, a review or a failing test,
and goes through the same review as the plan.
