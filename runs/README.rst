Runs
====

``runs.csv`` holds one row for each run that decided something, and each
``rNN_*.rst`` file records its cause, result and what followed.

.. toctree::

   r01_synthesis
   r02_placement
