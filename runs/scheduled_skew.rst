Scheduled skew ledger
=====================

The skew budget allows at most 10 ps of scheduled skew on listed register
endpoints.  No register endpoint has scheduled skew: the clock-tree scripts
balance every branch, and the tree builder runs with a skew bound of 40 ps so
that it spends none on timing.  The list is empty.

.. list-table::
   :header-rows: 1

   * - Register endpoint
     - Scheduled skew
     - Reason
   * - (none)
     - --
     - --
