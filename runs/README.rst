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
   * - lane tree (``clock-trees``)
     - ``afa9031``
     - pdd_lane
     - clock tree
     - -0.056
     - -21.8
     - -0.0006 (SS)
     - not routed
     - not run
     - 58,411
   * - lane run 1 (``signoff-first-pass``)
     - ``ba0e9ac``
     - pdd_lane
     - routed, signed off (FAIL)
     - -0.096
     - -38.2
     - -0.053 (FF)
     - 0
     - 0 (124 of 616 windows)
     - 58,411
   * - lane run 2 (``signoff-first-pass``)
     - ``19c01a4``
     - pdd_lane
     - repaired, routed afresh, signed off (FAIL)
     - -0.148
     - -43.1
     - -0.035 (SS)
     - 0
     - 39,576 markers in 6 rules
     - 58,411
   * - lane, second pass (``signoff-second-pass``)
     - ``2765a9b``
     - pdd_lane
     - clean checkout to GDS, repaired, routed afresh, signed off (FAIL on stale pending rows only)
     - -0.022
     - -1.09
     - -0.029 (FF)
     - 0
     - deck passes
     - 58,411
   * - top tree (``clock-trees``)
     - ``afa9031``
     - pdd_top
     - clock tree
     - -0.015
     - (not kept)
     - -0.0016 (SS)
     - not routed
     - not run
     - 259,898
   * - top route 1 (``routing``)
     - ``afa9031``
     - pdd_top
     - global route
     - (not kept)
     - (not kept)
     - (not kept)
     - 52,778 edges
     - not run
     - 259,898
   * - top run 1 (``signoff-first-pass``)
     - ``174c446``
     - pdd_top
     - routed (968 markers), signed off (FAIL)
     - -0.130
     - -0.47
     - -0.207 (FF)
     - 8,968 edges
     - see record
     - 259,898
   * - lane, third pass (``signoff-third-pass``)
     - ``0b2e43f`` (tree at ``2390059``)
     - pdd_lane
     - clean clone to GDS with the touch-up, signed off (OPEN but for its record, since renewed)
     - -0.008
     - -0.054
     - +0.0029 (FF)
     - 0
     - deck passes
     - 58,005
   * - top, third pass (``signoff-third-pass``)
     - ``74f2213``
     - pdd_top
     - routed with the touch-up, signed off without drc (FAIL: one M6 short, goal not measured)
     - -0.171
     - -0.52
     - +0.004 (FF)
     - 0 (global route; the post-route repair's route ended with congestion)
     - not run
     - 263,320
   * - top, third pass, touch-up fixed (``closure-top-touchup``)
     - ``e878a28`` on the third pass's ``eco.odb``
     - pdd_top
     - touch-up and final on a scratch copy, signed off for slack, clocks, electrical and routing
     - -0.0024
     - -0.0024
     - +0.0049 (FF)
     - not rerun
     - not run
     - 263,320
   * - lane, fourth pass (``closure-lane-clock-hold``)
     - ``61bf9a9`` (views at ``d26d3d3``)
     - pdd_lane
     - scratch clone to GDS and views, signed off (OPEN but for its record, since renewed)
     - -0.0058
     - -0.0058
     - +0.0002 (FF)
     - 0
     - deck passes
     - 60,059
   * - top, fourth pass (``top-floorplan-data-flow``)
     - ``16b4a14``
     - pdd_top
     - global route on the new floorplan (congestion left, GRT-0115)
     - -0.055
     - -0.071
     - -0.082 (global-route estimate)
     - congestion (GRT-0115)
     - not run
     - 267,444
   * - lane, fourth pass touched up again (``closure-lane-touchup``)
     - ``61bf9a9`` with ``752f977``'s touch-up
     - pdd_lane
     - touch-up, final, GDS and views on a scratch copy, full sign-off (SIGNOFF PASS)
     - +0.0003
     - 0
     - +0.0081 (FF)
     - 0
     - 0
     - 61,132
   * - top, fifth pass, lane-drive chains held (``closure-top-lane-drive``)
     - ``880820d`` without the chain offset
     - pdd_top
     - detailed route, post-route repair stopped
     - -0.130 (extracted)
     - not summed
     - -0.088 (extracted)
     - 0
     - not run
     - 267,444
   * - top, fifth pass (``closure-top-lane-drive``)
     - ``f7e0e6e``
     - pdd_top
     - two touch-up rounds, final, GDS, full sign-off with the lane above (FAIL: levels, record; open: 12 transition pins)
     - passes
     - 0
     - passes
     - 0
     - 0 (deck passes)
     - 267,444
   * - lane, clean build (``signoff-clean-build``)
     - ``df1ec4f``
     - pdd_lane
     - clean checkout to GDS, full sign-off (SIGNOFF PASS), scan, targets
     - +0.0003
     - 0
     - +0.0081 (FF)
     - 0
     - 0
     - 61,132
   * - top, clean build (``signoff-clean-build``)
     - ``df1ec4f``
     - pdd_top
     - clean checkout to GDS on the resized column, full sign-off (FAIL: stale pending row, gate-level simulation from one seed), flat timing, scan, targets pass
     - passes
     - 0
     - passes
     - 0
     - 0 (546 windows)
     - 267,161
   * - top, sign-off again on the clean build (``signoff-clean-build``)
     - ``b2db853`` (layout of ``df1ec4f``)
     - pdd_top
     - full sign-off with ``--record``: SIGNOFF FAIL, 27 passed, failed levels (the lane's run predates the assertion change); top rows of ``runs/signoff.csv`` renewed
     - passes
     - 0
     - passes
     - 0
     - 0 (546 windows)
     - 267,161
   * - lane, new clock tree (``closure-clock-nets``)
     - flow of ``8fa718b`` (tree stage as at ``a127daf``)
     - pdd_lane
     - scratch layout from the clean build's placement, two touch-up rounds, full sign-off (SIGNOFF PASS), scan, targets (FAIL: 2 clock pins over 60 ps at SS), abstract accuracy (PASS)
     - +0.0020
     - 0
     - +0.0074 (FF)
     - 0
     - 0
     - 61,132
   * - top trial, new clock tree (``closure-clock-nets``)
     - flow of ``7d7f4ca`` with ``340ad30``'s touch-up
     - pdd_top
     - scratch layout from the clean build's placement with the clean build's lane views, two touch-up rounds, final; targets (FAIL: 30 clock pins over 60 ps at SS)
     - -0.0036
     - -0.0043
     - +0.0070
     - 0
     - not run
     - 267,161
   * - top, new clock tree with the new lane's views (``closure-clock-nets``)
     - flow of ``8fa718b``
     - pdd_top
     - scratch layout from synthesis, two touch-up rounds, full sign-off (SIGNOFF FAIL: slack, one hold endpoint at FF), flat timing (FAIL, same endpoint), scan pass, targets (FAIL: 42 clock pins over 60 ps at SS)
     - +0.0079
     - 0
     - -0.0060 (FF)
     - 0
     - 0
     - 267,161
   * - lane, clean build of the split tree (``signoff-clean-build``)
     - ``5377933``
     - pdd_lane
     - clean checkout to GDS (``make -k -j2 signoff``), full sign-off (SIGNOFF PASS), scan pass, four-state pass, targets (FAIL: 1 clock pin at 61.5 ps at SS)
     - +0.0031
     - 0
     - +0.0081 (FF)
     - 0
     - 0
     - 61,132
   * - top, clean build of the split tree (``signoff-clean-build``)
     - ``5377933``
     - pdd_top
     - stopped in the first touch-up round's detailed route (DRT-1231 on ``u_ingress.load_last[7]/D``); no sign-off, flat timing, scan or targets
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
   * - lane, stepping B third trial (``stepping-b-eco``)
     - flow of ``5377933`` (ECO) and ``5d72f75`` (touch-up), on the lane of ``8fa718b``
     - pdd_lane_b
     - scratch ECO with every data net routed afresh (0 violations), then one B touch-up round: 34 data nets over 80 ps left; no B sign-off
     - +0.0018
     - 0
     - +0.0080
     - 0
     - not run
     - 61,132
   * - lane, clean build with the fresh-session route (``signoff-clean-build``)
     - ``4eb2bd0``
     - pdd_lane
     - clean checkout to GDS (``make -k -j2 signoff``), full sign-off (SIGNOFF PASS), scan pass, four-state pass, targets pass (worst clock pin 55.8 ps at SS)
     - +0.0031
     - 0
     - +0.0083 (FF)
     - 0
     - 0
     - 61,132
   * - top, clean build with the fresh-session route (``signoff-clean-build``)
     - ``4eb2bd0``
     - pdd_top
     - in its post-route stages when the session's record was written; no sign-off, flat timing, scan or targets recorded
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
   * - lane, forced fresh-session route (``signoff-clean-build``)
     - flow of ``e9c7241``
     - pdd_lane
     - scratch touch-up round from the clean build's post-route database with ``TOUCHUP_FORCE_FRESH_ROUTE=1``: exit 3, resumed session routed, DRT-1231 in its third pass, stopped during the retry
     - not reached
     - not reached
     - not reached
     - not read
     - not run
     - 61,132
   * - top trial, column side buffers (``closure-clock-nets``)
     - flow of ``e9c7241`` with a side buffer on each half of ``clk_blocks`` (not in the flow)
     - pdd_top
     - scratch tree stage and global route from the clean build of ``4eb2bd0``'s placement: column net under 40 ps on estimates, WNS -24.7 ps and hold -39.9 ps at global route (clean build -4.8 / -20.1 ps)
     - -0.0247 (GR)
     - -0.0468 (GR)
     - -0.0399 (GR)
     - not read
     - not run
     - not reached
   * - top trial, resistance costs at global route (``closure-clock-nets``)
     - flow of ``e9c7241`` with ``-resistance_aware -critical_nets_percentage 10`` (probe)
     - pdd_top
     - scratch global route from the clean build of ``4eb2bd0``'s tree, no repair: 5 clock pins over 45 ps at SS (52 without), hold -6.3 ps (-51.3 ps without)
     - not read
     - not read
     - -0.0063 (GR, no repair)
     - not printed
     - not run
     - not reached
   * - top, build on the lane of ``4eb2bd0`` (``signoff-clean-build``)
     - ``ba8be2d``
     - pdd_top
     - global route WNS +7.6 ps, hold -5.4 ps; post-route repair -24.2 ps; first touch-up round +4.5 ps; second round routed in a fresh session after DRT-1231 (figures here); closing round running when the record was written; no sign-off
     - +0.0052 (touch-up 2)
     - 0
     - +0.0080 (touch-up 2)
     - 0
     - not run
     - not reached
   * - lane, stepping B with the net-by-net split (``stepping-b-eco``)
     - ``ba8be2d`` (scratch)
     - pdd_lane
     - B ECO on the clean lane of ``4eb2bd0`` (WNS -9.3 ps, 147 data nets over 80 ps), two touch-up rounds: the split step taken back in both, no split kept
     - -0.0020 (touch-up 2)
     - -0.0033
     - +0.0079 (touch-up 2)
     - 0
     - not run
     - 61,132
   * - top sign-off of the build on the lane of ``4eb2bd0`` (``signoff-clean-build``)
     - ``ba8be2d``
     - pdd_top
     - closing round +4.8 ps; sign-off FAIL, 28 passed, ``electrical`` failed (20 pins up to 157.5 ps); flat func SS -7.7 ps; scan and targets pass
     - +0.0037 (sign-off)
     - 0
     - +0.0079 (sign-off)
     - 0
     - 0 (546 windows)
     - 267,160 (die)
   * - top touch-up with the size-up guard and 12 ps repair (``closure-top-touchup``)
     - ``959e43f`` (scratch, on the post-route database of ``ba8be2d``)
     - pdd_top
     - three touch-up rounds (71, 5, 1 splits kept); sign-off through ``lvs`` all pass, ``electrical`` among them; ``drc`` running when recorded; flat func SS -0.4 ps; scan and targets pass
     - +0.0126 (sign-off)
     - 0
     - +0.0094 (touch-up 3)
     - 0
     - running
     - 267,160 (die)
   * - lane, stepping B, splits judged against the net unsplit on estimates (``stepping-b-eco``)
     - ``959e43f`` (scratch)
     - pdd_lane
     - first touch-up round from the B ECO: transition step kept (113 drivers), 584 splits kept; after the route 56 of 59 failing endpoints run through a split buffer
     - -0.0424 (touch-up 1)
     - -1.4308
     - +0.0076 (touch-up 1)
     - 0
     - not run
     - 61,132
   * - lane, stepping B, splits held to the routed slack through their drivers, buffers sized (``stepping-b-eco``)
     - ``90a2e2e`` (scratch)
     - pdd_lane
     - first touch-up round from the B ECO: 612 splits kept, 22 refused; after the route 101 of 137 failing endpoints run through a split buffer, 29 data nets over 80 ps; closing round: 5 failing endpoints (all through a split buffer), 14 data nets over 80 ps
     - -0.0128 (touch-up 2)
     - -0.0205
     - +0.0081 (touch-up 2)
     - 0
     - not run
     - 61,132
   * - lane, stepping B, threshold swaps on the routed wires with touch-up rounds between them (``stepping-b-eco``, run 5)
     - ``7eb1c7d`` and ``acae257`` (scratch)
     - pdd_lane
     - closing round again with a 10 ps split allowance, swap, round 3 and swap 2, round 4 and swap 3: 0 pins over 80 ps, SLVT 2.70%; sign-off of ``signoff/pdd_lane_b.toml`` below
     - +0.0032 (swap 3)
     - 0
     - +0.0083 (swap 3)
     - 0
     - 0 (route)
     - 61,132
   * - top, stepping B ECO on the touch-up of ``959e43f``, with the B lane of run 5 (``stepping-b-eco``)
     - ``bb6613c``, ``e46f2e2`` (scratch)
     - pdd_top
     - ``bb6613c`` stopped itself at 3.11% of the cells moved; ``e46f2e2`` (SLVT cell of the driver's size first) moved 0.92% and was ended by the memory guard in its detailed route
     - +0.0092 (estimates)
     - 0
     - -0.0328 (estimates, untraced)
     - not run
     - not run
     - 267,160
   * - lane, clean build of ``c672eb1`` (``signoff-clean-build``)
     - ``c672eb1``
     - pdd_lane
     - resumed from detailed routing; touch-up rounds +3.1 ps, closing round kept the layout; SIGNOFF PASS (28 passed)
     - +0.0031 (touch-up 2)
     - 0
     - +0.0083 (touch-up 2)
     - 0
     - 0
     - 61,132
   * - lane, clean build of the RTL after the freeze changes (``signoff-clean-build``)
     - ``7f665a5`` (RTL and flow), touch-up from ``693246a``
     - pdd_lane
     - post-route repair -39.9 ps, hold -5.1 ps; the first touch-up round stopped with GRT-0703 taking back its hold step and ran again with ``693246a`` (-49.0 ps, hold +8.3 ps); second round: one endpoint fails, the step registers' clock gate enable
     - -0.0373 (touch-up 2)
     - -0.037
     - +0.0082 (touch-up 2)
     - 0
     - 0 (route)
     - not read
   * - lane, clean build of ``f2b30de`` (``signoff-clean-build``)
     - ``f2b30de``
     - pdd_lane
     - signed-off layout: setup and hold met, sign-off failed ``rtl`` (random-run differences), ``electrical`` (one pin at 121.1 ps) and ``record``
     - +0.0031 (sign-off)
     - 0
     - +0.0066 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 62,108 (die)
   * - lane, clean build of ``f2b30de`` resumed at ``80ad184`` (``signoff-clean-build``)
     - ``80ad184``
     - pdd_lane
     - signed-off layout: SIGNOFF OPEN, 27 passed, ``rtl`` on a ``tool:`` row (``rtl-check-random-runs``)
     - +0.0031 (sign-off)
     - 0
     - +0.0063 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 62,108 (die)
   * - lane stepping B of that build (``signoff-clean-build``)
     - ``80ad184``, swaps by hand at ``0c1517b``
     - pdd_lane_b
     - signed-off layout: SIGNOFF OPEN, 28 passed, ``rtl`` on a ``tool:`` row
     - +0.0034 (sign-off)
     - 0
     - +0.0080 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 62,108 (die)
   * - top of that build (``signoff-clean-build``)
     - ``80ad184``
     - pdd_top
     - global route; post-route repair stopped in its detailed route (1 violation after 53 passes)
     - +0.0065 (global route)
     - 0
     - +0.0076 (global route)
     - 0
     - not run
     - not read
   * - top of that build, post-route repair at ``0422c4d`` (``signoff-clean-build``)
     - ``0422c4d``, the lane's stages of ``80ad184``
     - pdd_top
     - first touch-up round; the second ended with the machine
     - -0.0101 (touch-up 1)
     - -0.020
     - -0.0209 (touch-up 1; hold TNS -0.60)
     - 0
     - 0 router violations (post-route repair, after its fresh-session route)
     - not read
   * - lane, clean build of ``0422c4d`` (``signoff-clean-build``)
     - ``0422c4d``
     - pdd_lane
     - signed-off layout: SIGNOFF PASS in the build's run (28 passed); ``rtl`` alone on the same databases fails under its ``tool:`` row
     - +0.0031 (sign-off)
     - 0
     - +0.0063 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 62,108 (die)
   * - top of that build (``signoff-clean-build``)
     - ``0422c4d``
     - pdd_top
     - detailed route, 1 violation after 38 passes, stopped to land the records
     - +0.0065 (global route)
     - 0
     - +0.0076 (global route)
     - 0
     - not reached
     - not read
   * - lane, clean build of ``007cb39`` (``signoff-clean-build``)
     - ``007cb39`` (flow and RTL of ``0422c4d``)
     - pdd_lane
     - signed-off layout: SIGNOFF OPEN in the build's run (27 passed, ``rtl`` open on its ``tool:`` row)
     - +0.0031 (sign-off)
     - 0
     - +0.0063 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 62,108 (die)
   * - top of that build (``signoff-clean-build``)
     - ``007cb39``
     - pdd_top
     - post-route repair, in its fresh-session route, stopped to land the records (detailed route: 0 violations after 16 passes)
     - +0.0065 (global route)
     - 0
     - +0.0076 (global route)
     - 0
     - not reached
     - not read
   * - lane, clean build of ``1554d54`` (``signoff-clean-build``)
     - ``1554d54``
     - pdd_lane
     - signed-off layout: SIGNOFF OPEN in the build's run (27 passed, ``rtl`` open on its ``tool:`` row)
     - +0.0031 (final stage)
     - 0
     - +0.0063 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 62,108 (die)
   * - top of that build, from its tree stage at ``aef4427`` (``signoff-clean-build``, ``clock-path-transitions``)
     - ``2808442``
     - pdd_top
     - first touch-up round, running when the records were landed (detailed route 0 violations after 27 passes; post-route repair's route 0 after 39)
     - -0.0384 (post-route repair)
     - -0.089
     - +0.0025 (post-route repair)
     - 0
     - 0 router violations
     - not read
   * - top tree stage of ``1554d54``, trunk probe (``clock-path-transitions``)
     - ``1554d54``
     - pdd_top
     - global route; detailed route stopped at the session's end (1 violation after 31 passes)
     - +0.0120 (global route)
     - 0
     - +0.0065 (global route)
     - 0
     - not reached
     - not read
   * - lane, clean build of ``5b2b1c8`` (``signoff-clean-build``)
     - ``5b2b1c8``
     - pdd_lane
     - final; SIGNOFF OPEN, 27 passed, ``rtl`` on its ``tool:`` row
     - +0.0014 (sign-off, SS)
     - 0
     - +0.0075 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 62,309 (die)
   * - top of that build (``signoff-clean-build``)
     - ``5b2b1c8``
     - pdd_top
     - detailed route, stopped at the landing of its records (423 violations at the latest pass read)
     - -0.0252 (global route)
     - -0.054
     - -0.0171 (global route)
     - 0
     - not reached
     - not read
