Top touch-up and the M6 short
=============================

Two faults of the third pass's top were fixed on that pass's own database (``eco.odb`` of the top at ``74f2213``, with that pass's lane views), in a scratch copy at 4 threads.

Setup lost in the touch-up
--------------------------

The touch-up's design repair found 85 nets over the transition limit on the extracted wires and split them with buffers that it placed by estimate.
Among them were lane-drive configuration registers, such as ``g_drive[1].u_drive.cfg_scores[130]``, whose output then carried 57.7 fF, and setup fell from +2.8 ps to -170.9 ps.
A repair stage must never cost setup, so the touch-up no longer repairs transitions, and each of its two steps (hold, then setup by sizing and threshold swaps) is kept only when WNS and TNS hold.
A step that lowers them is taken back: its new buffers are removed and its resized cells get their old masters.
Pin swaps are left out of the setup step, since they could not be taken back.
The transition misses are left to the placement and floorplan work that plans the lane-drive nets.

From the touch-up's log::

    worst slack max 2.76
    worst slack min -32.80
    [INFO RSZ-0032] Inserted 203 hold buffers.
    Touch-up step hold: WNS 2.8 to 2.8 ps, TNS 0.0 to 0.0 ps, kept
    Touch-up step setup: WNS 2.8 to 8.8 ps, TNS 0.0 to 0.0 ps, kept
    Touch-up: net net19120 had a router violation, routed again
    Touch-up: 204 new, resized or moved cells; 355 nets to route again (1 still had wires)
    [INFO DRT-0199]   Number of violations = 0.

The M6 short
------------

The one marker that both routers left was a short on M6 between ``net19120`` and lane 1's obstruction at (278.2, 384.7) um.
The net joins a BUFx2 in the column to ``u_lane1/prof_node[291]``, an M6 pin on the lane's east edge at y = 395.47 um.
Its wire left the pin upwards on M7 at x = 278.224 um, which is 0.09 um inside the lane's outline, ran 9 um south along the edge over the lane, and came down to M6 there, where the lane's M6 obstruction lies.
Global routing now places an M7 obstruction 1 um deep over each lane's port edge, along the span of its pins, so that no wire above the pins can end inside the outline (``block_edge_obstructions``; no M7 supply strap lies in those strips).
The touch-up also routes again every net that the post-route repair's router report names, since it otherwise keeps their wires.
This run had both, so it does not tell which of the two removed the short; a full top run with the obstruction from global routing onwards will.

Sign-off
--------

The final stage and ``signoff run --only slack,clocks,electrical,routing`` on the result:

==========================  ===========================  ===========================
Item (top, third pass)      touch-up with design repair  gated touch-up, obstruction
==========================  ===========================  ===========================
setup WNS at SS             -0.171 ns (7 endpoints)      -0.0024 ns (1 endpoint)
hold WNS, every corner      +0.004 ns (FF)               +0.0049 ns, every item met
router markers              1 short (M6)                 0
transition over 120 ps, SS  124 pins, worst 1.06 ns      222 pins, worst 363 ps
port registers from mean    57.2 ps                      57.2 ps
==========================  ===========================  ===========================

The one setup miss is ``s_axis_tvalid`` into a clock-gate enable (``_19879_/ENA``), an input port path that the touch-up's own view saw at +9.2 ps.
The transition misses are those that the post-route repair left, as expected with no design repair in the touch-up: lane-drive registers (``cfg_scores``, ``prof_node``) with SDFHx1 outputs on long wires, and repair buffers on long wires.
The port skew is unchanged, since the touch-up does not touch the clock tree.
Drc, LVS and the rest of sign-off were not run on this scratch layout, which is not adopted: the lanes change in this closure, and the top is built again on them.

Size-ups that load their input nets, and the views' error on lane 1's scan inputs
---------------------------------------------------------------------------------

The top of ``ba8be2d`` failed only sign-off's ``electrical`` check (20 pins up to 157.5 ps at SS), and flat timing failed setup at SS by 7.7 ps on ``scan_in[5]`` into lane 1, where sign-off on the lane's view read +3.7 ps (``runs/signoff-clean-build.rst``).

Causes, read from that build's reports:

* The closing touch-up round sized ``_10634_``, ``_10939_`` and ``_11024_`` up to INVx13 for the nets that they drive; their inputs then loaded the QN nets of the scan registers in front of them past the limit (``cfg_regs[120]`` QN 148.1 ps, ``cfg_regs[111]`` QN 140.4 ps), and no later round saw it.
  The same 20 pins read the same on the round's own extraction, so the final stage did not cause them.
* The lane's view times the path into ``scan_in[1]`` 11.4 ps earlier than flat timing with the lanes' netlists and parasitics; the top's touch-up repaired setup only to 3 ps.

Fixes (``959e43f``): a driver's size-up is kept step by step only while each of its input nets stays inside its bound (the limit, or on a clock net the clock step's aim), or no worse than it was where it was over already; the top's touch-up repairs setup to 12 ps; and the top's split step judges each split on its own instead of all at once (each round of ``ba8be2d`` read -920.9 ps or worse and gave back every split).

The fixes ran on the same routed top: in a scratch clone of ``959e43f``, the top's stage files up to the post-route repair (``eco.odb``) copied from the build of ``ba8be2d`` and marked current, the lane that of that build, and ``make -k -j2 signoff-top scan-top flat-timing targets-top THREADS=7`` from the touch-up on.

==============================================  ===============================  ===============================
Top, same post-route database                   ``ba8be2d``                      ``959e43f`` (scratch)
==============================================  ===============================  ===============================
touch-up round 1 (routed, extracted)            WNS +4.5 ps, hold +8.6 ps        WNS +12.6 ps, hold +9.5 ps
splits kept in rounds 1, 2, 3                   0, 0, 0 (all taken back)         71, 5, 1
closing round                                   WNS +4.8 ps, hold +7.9 ps        WNS +12.5 ps, hold +9.4 ps
sign-off ``slack`` (SS, func, worst)            +3.7 ps                          +12.6 ps
sign-off ``electrical``                         FAIL, 20 pins, worst 157.5 ps    PASS, worst data pin 117.2 ps
flat timing, func SS setup                      -7.7 ps (2 endpoints)            -0.4 ps (1 endpoint)
flat timing, func FF / shift SS / shift FF      pass                             pass
clock pins over 60 ps at SS (target check)      0 (worst 59.1 ps)                0 (worst 59.4 ps)
hold buffers, SLVT (target check)               4.62%, 1.16%                     4.61%, 1.17%
scan shift, 20 chains                           pass                             pass
==============================================  ===============================  ===============================

In round 1 the session still read -1,154.4 ps on one endpoint after the splits, as in every round of ``ba8be2d``; after the route and a fresh extraction the round read +12.6 ps, so that endpoint is an artefact of the session's estimates. Which endpoint it is was not found: a probe that timed the post-route database of ``ba8be2d`` as the touch-up does and inserted one BUFx4 on the first net that the round split read -4.3 ps before and after, so a single split does not raise it.

The one flat miss left is ``scan_in[4]`` into lane 1's ``scan_in[0]`` pin, which sign-off on the view read at +12.6 ps and flat timing at -0.4 ps: the view is 13.0 ps optimistic there, more than the 12 ps.
So the margin that the touch-up repairs to is now 20 ps (``c131263``), which covers the 17 ps that the path-by-path comparison of the third pass found on single paths into a lane; that setting has not run yet.
A margin stands in for the views' scalar check arcs, which cannot follow the edge that the top delivers at a lane pin (``runs/views-vs-flat.rst``); arcs indexed by the pin's transition would remove the cause and were not written.
