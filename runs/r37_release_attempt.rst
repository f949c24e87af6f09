Run r37: the first release run of 1.4, stopped
==============================================

``make signoff`` ran from a clean checkout of commit 27f1c22 with an empty
build folder, with the derivative and its fix in a second stream beside
1.0, 1.1 and the grade.  After 50 minutes the derivative's sign-off had
failed:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/eco1/final/mbrc.def
   SIGNOFF FAIL mbrc_compact (not signed off): 29 passed; failed: frozen

The derivative's configuration freezes its ports and pin order against
release 1.1's final DEF, which the first stream writes with ``make
eco-final``.  The second stream reached the derivative's sign-off before the
first stream had applied the ECO, so the start of the frozen check did not
exist yet.  Every other check of that run passed.

The run was stopped there, since the release needs one run in which every
step passes.  Steps that passed before the stop:

* 1.0: the sign-off run and its 7 own checks (8 of 8);
* 1.1: the ECO's synthesis, layout and views, and 6 of its own checks;
* the derivative: its synthesis, layout, views and all 9 own checks;
* the fix: its synthesis, layout and views.

The sign-off runs of 1.1 and of the fix and 1.1's views check were cut off
by the stop and are not judged; the grade had not started.

Fix (commit e013c20): in ``make signoff`` the derivative's sign-off step
waits until the first stream has run ``eco-final``.  Run r38 is the release
run that followed.
