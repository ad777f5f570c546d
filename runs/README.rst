Runs
====

One row per run that reached a stage worth recording. Times are at the SS corner with 5% OCV and the mode's
uncertainty unless a row says otherwise. Each run that decided something has its own record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
