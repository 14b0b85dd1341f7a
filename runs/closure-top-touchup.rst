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
