Runs
====

Each run that decided something has a short record here, with the tool's own lines, the diagnosis, the fix that followed and the figures before and after.
The table lists every run by stage reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
