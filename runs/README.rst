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
   * - lane run 1 (``trial-placement``)
     - ``0594ca8``
     - pdd_lane
     - placed
     - -0.302
     - -542.3
     - not timed
     - not routed
     - not run
     - 58,411
   * - lane run 3 (``trial-placement``)
     - ``c50bfe1``
     - pdd_lane
     - placed
     - -0.005
     - -0.10
     - not timed
     - not routed
     - not run
     - 58,411
   * - top run 1 (``trial-placement``)
     - ``c50bfe1``, flow ``7669ff0``
     - pdd_top
     - placed
     - +0.004
     - 0
     - not timed
     - not routed
     - not run
     - 259,898
