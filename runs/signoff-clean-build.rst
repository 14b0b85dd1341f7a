Clean build of stepping A
=========================

One ``make -k -j2 signoff THREADS=7 LANE_THREADS=14`` from a clean clone of ``df1ec4f``, with ``build/`` on a fresh folder.
It is the first build of the top on the resized column (43.632 um) and with the touch-up's split step, and the first flat timing with the clock gates passing the clock in mode ``shift``.
The first start was stopped after the lane's global placement to take in the flat timing fix, and the second lost its lane post-route repair to the machine's memory limit (the kernel killed the session at 20% of its detailed route, beside scratch runs).
``make`` went on from the routed lane in the same folder at the same commit, and nothing in the flow changed during the run.

Lane
----

The lane repeats the fourth pass with its touch-up (``runs/closure-lane-touchup.rst``) figure for figure: post-route repair WNS -24.5 ps, TNS -2.199 ns, hold -0.9 ps; touch-up WNS +0.3 ps, hold +7.7 ps.
Its sign-off at ``df1ec4f``::

   SIGNOFF PASS pdd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SCAN PASS pdd_lane: 4 chains, lengths 2581 to 2582, 0 failed
   TARGETS PASS pdd_lane: 0 failed, 0 pending

``lock`` is not applicable only because the clone stands outside the project's own folder, where the locked limits are not found.

Top
---

=========================  ===================================  ===================================
Stage                      fifth pass (``f7e0e6e``, scratch)    clean build (``df1ec4f``)
=========================  ===================================  ===================================
placed utilization         not kept                             50.8% of 20,374 um2
clock tree                 not kept                             WNS -45.4 ps, hold +15.0 ps
global route               0 overflow, 25 s                     0 overflow, 21 s, WNS -17.4 ps
post-route repair          WNS -36.7, hold -9.0 ps              WNS -26.6, hold -7.5 ps
touch-up, round 1          WNS +7.1, hold -9.2 ps               WNS +2.4, hold -31.1 ps
touch-up, round 2          WNS +7.1, hold +5.2 ps               WNS +5.8, hold +5.8 ps
final                      not kept                             WNS +8.0, hold +7.4 ps
=========================  ===================================  ===================================

Transitions.
In the fifth pass 12 pins stayed over 120 ps at SS after both touch-up rounds: 8 behind HB4xp67 delay cells, 3 on an OA21x2 at its largest size and 1 at the input of a touch-up clock buffer behind a BUFx24 leaf.
Sizing cannot reach any of them, so the touch-up now splits such nets (``touchup_split_slew_ps``, ``9a83b32``): data pins still over 108 ps after sizing, and pins on a clock net over 120 ps, move to a BUFx4 halfway between the driver and the pins' centre.
The step is gated on setup like the other touch-up steps, and the lane does not turn it on::

   Touch-up: 84 slow nets split
   Touch-up step split: WNS 3.3 to 3.3 ps, TNS 0.0 to 0.0 ps, kept
   Touch-up: 2 slow nets split                       (round 2)
   Touch-up: 1 pins of clknet_leaf_14__10496_ at up to 167.5 ps moved to slewbuf_split_119484 (BUFx4_ASAP7_75t_R) at (303.4, 182.0) um, now up to 53.5 ps

Sign-off's electrical check then passed every item but the pending row, which no longer had a miss under it::

   FAIL  electrical   13 of 14 items passed, 134 s
           fail pending/*: nothing fails under the pending row pdd_top:electrical: remove the row

The row was removed (``de5ff91``).

Gate-level simulation.
All 12 tests of the final netlist failed from the first random seed, at 3 ns, inside the bench's 8-cycle reset, on an assertion of the lane core (``sweep started 3 cycles after the previous one`` in ``u_lane0``).
The other seeds, the all-ones start and the synthesis netlist passed, and the fifth pass had passed from every seed.
Before the reset has passed the top's synchronizer and its ``lane_rst_n`` registers, a lane sees ``rst_n`` high with random register values, and the assertion fired on those values.
It now waits for a reset to reach the lane (``b2db853``), which changes no netlist, since the block is under ``ifndef SYNTHESIS``.

Checks beside sign-off, at ``df1ec4f``::

   SCAN PASS pdd_top: 20 chains, lengths 1321 to 2582, 0 failed
   PASS  func SS: setup WNS 0.4 ps, hold WNS 10.6 ps; 0 unconstrained endpoints
   PASS  func FF: setup WNS 211.4 ps, hold WNS 5.8 ps; 0 unconstrained endpoints
   PASS  shift SS: setup WNS 1362.1 ps, hold WNS 10.6 ps; 0 unconstrained endpoints
   PASS  shift FF: setup WNS 1624.8 ps, hold WNS 5.8 ps; 0 unconstrained endpoints
   FLAT TIMING PASS: 4 sessions
   PASS  utilization: 53.2% of 20374 um2 own core (cells 3822, memories 7022 um2), target 54% within 1 points
   PASS  slvt: 1.17% (290 of 24683 cells, taps left out), limit 25%
   PASS  hold-buffers: 4.90% (2158 buffers, 187.1 of 3822 um2 standard-cell area), limit under 10%
   PASS  channels: widest 2.02 um, limit 12 um
   TARGETS PASS pdd_top: 0 failed, 0 pending
   FOURSTATE PASS

The top's own hold buffers fell from 5.10% to 4.90% of its cell area, under the 5% aim, and its utilization rose from 52.6% to 53.2%.

Sign-off of the top
-------------------

At ``df1ec4f``::

   SIGNOFF FAIL pdd_top (not signed off): 26 passed; failed: gatesim, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

``levels`` passed, since both levels were signed off from one build folder.
``record`` failed on the third pass's rows: hold slack +0.0058 against -0.2065 ns, setup +0.0080 against -0.1300 ns, wire length 483,908 against 568,855 um, and ``block_outline`` not yet listed.

==========================  ==================================  ==================================
Top                         fifth pass (``f7e0e6e``)             clean build (``df1ec4f``)
==========================  ==================================  ==================================
setup / hold slack          passes / passes                     +8.0 ps / +5.8 ps at FF
pins over 120 ps at SS      12 (worst 143.2 ps)                 0
clock slew / port skew      51.8 ps / 30.3 ps                   53.2 ps / 27.6 ps
IR drop                     0.58%, without the lanes' load      0.63% with it
power                       37.6 mW, the top alone              392.0 mW, the block
die                         611.064 x 437.670 um                610.416 x 437.670 um
drc                         0 (546 windows)                     0 (546 windows)
wire length                 not kept                            483,908 um
==========================  ==================================  ==================================

At ``b2db853`` (the pending row removed, the assertion waiting for a reset), ``signoff run signoff/pdd_top.toml --record`` on the same build gave::

   FAIL  levels       0 of 1 items passed, 0 s
           fail pdd_lane: build/signoff/pdd_lane/report.json says PASS, but changed since: rtl/pdd_lane_core.sv
   SIGNOFF FAIL pdd_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

``gatesim`` passed 24 of 24 items and ``drc`` found 0 violations on 546 windows. The run wrote the top's rows of ``runs/signoff.csv``.
The bench, coverage and mutant checks that CI runs at the top with the lane as RTL passed at ``b2db853`` too.
The lane's sign-off was not run again at ``b2db853``; its assertion change only weakens a simulation check.

Clean build of ``5377933`` (split clock tree)
=============================================

One ``make -k -j2 signoff THREADS=7 LANE_THREADS=14`` from a fresh clone of ``5377933`` in a scratch folder, with ``build/`` on a new folder, started at 09:16 and left to run without any change to the clone.
``5377933`` carries the tree stage of ``runs/closure-clock-nets.rst`` (clock drivers sized up their ladder, groups halved until compact, the constraints read again between passes, aims of 50 ps in the lane and 45 ps at the top), the touch-up's halfway rule for clock-sink groups and the closing touch-up round.
Scratch trials ran beside it at 2 to 4 threads, which slowed its detailed routes (the top's took 24 minutes, against 14 alone).

Lane
----

==========================  =========================================
Stage                       clean build (``5377933``)
==========================  =========================================
global route                WNS -47.8 ps, TNS -36.69 ns, hold -13.0 ps
post-route repair           WNS -18.4 ps, TNS -0.658 ns, hold -1.3 ps
touch-up, round 1           WNS +0.9 ps, hold +8.1 ps
touch-up, round 2           WNS +3.1 ps, hold +8.1 ps (3 cells changed)
closing round               kept as it stood (nothing failed)
final                       WNS +3.1 ps at SS, hold +8.1 ps at FF
==========================  =========================================

Clock-network pins over 60 ps at SS (own probe): 1 at detailed route (60.3 ps), 1 after the post-route repair and in the final layout (``clkbuf_group_17/A``, 61.5 ps), against 167 in the clean build of ``df1ec4f`` and 2 in the scratch lane of ``8fa718b``.

::

   SIGNOFF PASS pdd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SCAN PASS pdd_lane: 4 chains, lengths 2581 to 2582, 0 failed
   PASS  utilization: 52.6% of 60059 um2 own core (cells 13346, memories 18258 um2), target 52% within 1 points
   PASS  slvt: 2.65% (2757 of 104156 cells, taps left out), limit 25%
   PASS  hold-buffers: 4.25% (7761 buffers, 567.2 of 13346 um2 standard-cell area), limit under 10%
   FAIL  clock-transition: 1 of 14713 clock pins over 60 ps at SS, worst 61.5 ps, ... worst pins clkbuf_group_17/A 61.5
   TARGETS FAIL pdd_lane: 1 failed, 0 pending

Sign-off's figures: setup +3.1 ps (func SS), hold +8.1 ps (FF), clock slew at the sinks 33.2 ps, port registers within 40.6 ps of the mean, IR drop 0.275%, 89.1 mW on the workload, 0 DRC and router violations, 104,156 placed cells.

The one pin over 60 ps stayed because the touch-up's split step tested every pin against the data aim (120 ps in the lane) before the clock aim (58 ps), so no clock pin between the two was ever split.
``5d72f75`` holds each pin to its own net's aim. Its first touch-up round, run in a scratch folder on this build's post-route database (2 threads), split that net (61.5 to 35.5 ps at the pins, BUFx4 halfway), repaired the hold that the split took to +1.0 ps, and ended with setup +1.9 ps, hold +8.1 ps and no clock-network pin over 60 ps at SS (worst 57.1 ps) on its routed wires; the later rounds, the lane's sign-off and the top on that lane were not run.

Top
---

The top's layout went through its tree (WNS -46.3 ps, hold +15.3 ps on estimates), global route (WNS -68.6 ps, port paths read on unloaded clock wires; 4 clock-network pins over 60 ps at SS, worst 68.0 ps at ``clkbuf_feed_0/A``), detailed route and post-route repair (WNS -71.3 ps with the constraints read before the parasitics; -23.4 ps with them read after, as the touch-up and sign-off read them, led by ``s_axis_tvalid`` into a clock gate's enable and the top's scan registers into lane 1's ``scan_in``).
The touch-up's first round took setup from -23.2 to +3.1 ps by sizing, moved 3 clock sinks at up to 67.2 ps to a buffer of their own, split 90 data nets and repaired hold again, and then stopped in its detailed route at 12:55, two minutes into the route of its 312 changed nets::

   [ERROR DRT-1231] Pin u_ingress.load_last\[7\]$_DFF_P_/D does not have access point
   Error: touchup.tcl, 35 DRT-1231

``make -k`` had nothing left that did not need the top's layout, so the run ended there: no top sign-off, flat timing, top scan or top targets, and no stepping B.
The touch-up now routes through the same retry as stepping B's ECO (``route_in_detail`` in ``flow/lib/repair.tcl``): the named pin's net loses its wires and the route runs again, up to three times.

The top's touch-up was run again in a scratch folder from this build's post-route database, with the flow of ``52d30d1`` (the retry, and the split step holding clock pins to 58 ps) at 8 threads.
Its first round met DRT-1231 on the same pin; no cell within 2 um of it had changed.
The retry took the net's wires off (``_00660_``) and the route went on, but it ended its passes at 274 violations (107 shorts, 79 end-of-line keep-outs, 39 metal spacings), with setup -1.1 ps and hold +4.1 ps.
The second round routed again the nets that those violations named and those it changed (186 nets); its split step, now holding clock pins to 58 ps, split 29 nets, two of them clock nets (the lanes' feed ``clk_blocks`` and a clock gate's output), lost 86.5 ps of setup and was taken back, and the take-back left -11.4 ps, since the restored nets were timed on estimates.
So the in-session retry is not a fix for DRT-1231, and the top's split step holds clock pins to its data aim again (108 ps); the lane keeps 58 ps, which its own trial supports.
The scratch run was stopped during its second round's route, to land this record.
In the clean build's post-route database, 57 other nets have wires within 0.3 um of the pin's shape (13 of them on M2 and 28 on M3), so the pin sits in a crowded patch of the column; which of their wires takes its last access point was not traced.

A second scratch rerun (flow of ``da6c514`` at 10 threads, the top's split aim back at 108 ps) reproduced the stop exactly: 154 new, resized or moved cells, 312 nets to route again, DRT-1231 on the same pin.
This time the route's retry saved the database after taking the wires off the pin's net (``_00660_``) and ended the session, and a fresh session read it, ran a full global route and ``detailed_route``: no DRT-1231, and the route ended with 0 violations after 11 minutes (13:50 to 14:01)::

   Completing 100% with 15 violations.
   Completing 100% with 0 violations.
   EXPERIMENT: fresh route done

So the route after a DRT-1231 stop belongs in a new session; the flow does not do that yet, and this routed database was not timed or carried further.

Clean build of ``4eb2bd0`` (fresh-session route after DRT-1231)
================================================================

One ``make -k -j2 signoff THREADS=7 LANE_THREADS=14`` from a fresh clone of ``4eb2bd0`` in a scratch folder, with ``build/`` on a new folder, started at 16:50 and left to run without any change to the clone.
``4eb2bd0`` carries the split step that holds each pin to its own net's aim (``5d72f75``), the top's split aim of 108 ps for clock pins (``42b375b``) and the touch-up's route in a fresh session after a DRT-1231 stop (``touchup_route.tcl``: the round saves its database and ends with exit code 3, and the stage's recipe runs the round again with ``TOUCHUP_RESUME=1``).
Scratch runs at 3 to 4 threads ran beside it (below), which slowed its top.

Lane
----

==========================  =========================================
Stage                       clean build (``4eb2bd0``)
==========================  =========================================
placement                   WNS -5.9 ps, utilization 50.8%
clock tree                  WNS -3.7 ps, hold +12.2 ps (estimates)
global route                WNS -49.3 ps, TNS -36.62 ns, hold -13.5 ps
post-route repair           WNS -25.1 ps, TNS -0.669 ns, hold -2.3 ps
touch-up, round 1           WNS -1.7 ps, hold +7.8 ps (289 cells changed, 849 nets routed again)
touch-up, round 2           WNS +3.1 ps, hold +8.3 ps (6 cells changed, 23 nets)
closing round               kept as it stood (nothing failed)
==========================  =========================================

No round stopped on DRT-1231, so the fresh-session path did not run in the lane.
The first round split the net of ``clknet_4_0__leaf_clk_port_root_regs`` at 59.8 ps and ``_078166_`` at 60.3 ps (clock pins, 58 ps aim), the pins that ``5377933`` left at 61.5 ps.

::

   SIGNOFF PASS pdd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off's figures: setup +3.1 ps (func SS), hold +8.3 ps (FF), clock slew at the sinks 32.1 ps, port registers within 41.3 ps of the mean, IR drop 0.28%, 89.1 mW on the workload, 0 DRC and router violations, 104,143 placed cells, utilization 52.6% of 61,132 um2.

The fresh-session path, tried on the lane
-----------------------------------------

``TOUCHUP_FORCE_FRESH_ROUTE=1`` (``e9c7241``) takes the path without a router stop.
It ran on a copy of this build's lane post-route database (scratch, flow of ``e9c7241``, 4 threads, the stage's own recipe through ``make``).
The first session repaired as the clean build's first round did (289 cells changed, 849 nets), saved ``touchup_unrouted.odb`` with its figures and ended with exit code 3, and the recipe started the second session at once, which opened that database and ran a global route of every net and the detailed route::

   Touch-up: detailed route stopped on (none: TOUCHUP_FORCE_FRESH_ROUTE); the database is saved for a route in a fresh session
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 1542.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_special.q1_begin_part\[0\]$_DFF_P_/D does not have access point
   Touch-up: route stopped on u_special.q1_begin_part\[0\]$_DFF_P_/D, net _002497_ routed again

So in a fresh session the router works over the whole die in each pass (pin access 14 minutes and each pass about 16 minutes at 4 threads, 17.8 GB), and DRT-1231 can still come, here in the third pass on a pin of a net that the round had not changed; the resumed session then retries in the same session, as before.
The run was stopped during that retry to keep memory for the clean build, so the resumed session's report (save, extraction, the constraints read on the extracted clock wires, the figures) has not yet run on a real database; it ran with stand-in procedures only.
The fresh session is therefore not a complete fix for DRT-1231: it routed the top's stop of ``5377933`` clean, but the lane shows the stop can arise inside a fresh route too. The stop's cause in the router (a pin whose access point was found in pin access and lost in a later pass) was not traced.

Top
---

The top's tree stage read WNS -13.7 ps and hold +15.0 ps on estimates, and its global route WNS -4.8 ps, TNS -7.6 ps and hold -20.1 ps (TNS -0.81 ns).
Its detailed route took about 50 minutes beside the lane's sign-off and the scratch runs (14 to 24 minutes in earlier builds), and its post-route repair, started at 22:01, was in its detailed route's second pass at 22:31 (10,340 violations after the first), when this record was written to land within the session.
The run is ended with the session, so the top's touch-up rounds (and whether DRT-1231 comes again there), its sign-off, flat timing, scan and targets, and stepping B have no figures from this build.


Build of ``ba8be2d`` (the top's routes with resistance costs) on the lane of ``4eb2bd0``
========================================================================================

``ba8be2d`` gives the top's global routes the router's resistance costs (``runs/closure-clock-nets.rst``).
A full clean build takes more than the five hours left in the session, so this run is not one from a fresh clone alone: in a fresh clone of ``ba8be2d`` (scratch folder, ``build/`` on a new folder) the lane's stage files were copied from the clean build of ``4eb2bd0`` and marked current with ``make -C flow -t lane``, and then ``make -k -j2 signoff THREADS=7 LANE_THREADS=14`` ran at 23:45.
Between ``4eb2bd0`` and ``ba8be2d`` the flow files that the lane's stages read changed only where the lane does not run them: ``route_timing_options`` returns nothing at the lane (its ``route.tcl`` sets no ``route_critical_nets_percent``), the touch-up's B block and per-split gate run only with ``TOUCHUP_STEPPING=b``, ``costs_setup`` with a guard of 0 is the expression that it replaced, and ``TOUCHUP_FORCE_FRESH_ROUTE`` is unset; ``flow/pdd_lane`` changed only in ``eco_b.tcl``.
The lane's sign-off, scan and targets ran again at ``ba8be2d`` on those databases, and the top was built from synthesis.

Lane
----

::

   SIGNOFF PASS pdd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SCAN PASS pdd_lane: 4 chains, lengths 2581 to 2582, 0 failed, build 535 s, simulation 1 s, total 544 s
   TARGETS PASS pdd_lane: 0 failed, 0 pending

The four-state run passed.

Top
---

================================  =====================================================  ===================================================================================
Stage                             clean build of ``4eb2bd0``                             ``ba8be2d``
================================  =====================================================  ===================================================================================
placement                         WNS +1.9 ps, utilization 50.9%                         the same (equal ``placed.json``)
clock tree                        WNS -13.7 ps, hold +15.0 ps (estimates)                the same (chain of 7, top registers 60.7 ps before the lanes')
global route                      WNS -4.8 ps, TNS -7.6 ps, hold -20.1 ps                WNS +7.6 ps, TNS 0, hold -5.4 ps; 0 overflow
detailed route                    0 violations                                           0 violations
routed, extracted, before repair  WNS -20.7 ps, hold -45.1 ps; 15 clock pins over 60 ps  WNS -16.7 ps, hold -34.4 ps; no clock pin over 60 ps (worst 59.7 ps)
post-route repair                 ended in its detailed route with the session           WNS -24.2 ps, TNS -90.2 ps, hold +9.7 ps; 0 violations
touch-up, round 1                 not reached                                            WNS +4.5 ps, TNS 0, hold +8.6 ps (11 cells changed, 32 nets routed again)
touch-up, round 2                 not reached                                            DRT-1231, routed on in a fresh session: WNS +5.2 ps, TNS 0, hold +8.0 ps (below)
================================  =====================================================  ===================================================================================

In both touch-up rounds the split step read a single endpoint at about -1,150 ps in the session and was taken back, and the take-back left -1,124.6 ps and -1,111.2 ps on the session's estimates::

   Touch-up step split: WNS 7.3 to -1154.4 ps, TNS 0.0 to -1154.4 ps, taken back
   Touch-up step split taken back: WNS -1124.6 ps, TNS -1124.6 ps

The first round's figures after its route and a fresh extraction (+4.5 ps) show that the layout did not carry it; the figure is that of nets timed on placement estimates after their buffers were removed (the same drift that ``runs/stepping-b-eco.rst`` traces in the B touch-up).
Which endpoint it was was not read. Until the take-back restores the nets' own parasitics, the steps after a taken-back split (the second hold repair) are judged against that figure.

The second round's detailed route stopped with DRT-1231 in its first pass::

   [ERROR DRT-1231] Pin cfg_regs\[51\]$_SDFFE_PN0P_/SE does not have access point
   Touch-up: route stopped on cfg_regs\[51\]$_SDFFE_PN0P_/SE, net net16632 without wires
   Touch-up: detailed route stopped on cfg_regs\[51\]$_SDFFE_PN0P_/SE; the database is saved for a route in a fresh session

and the stage's recipe started the fresh-session route (``TOUCHUP_RESUME=1``) at about 03:57, the first time that path has run on a real stop.
It ran a full global route and the detailed route over the whole top (pin access 5 minutes 39 seconds, the route 23 minutes at 7 threads, 11.4 GB at its peak), reached 0 violations in its seventh pass without another DRT-1231, extracted and wrote the round's figures at 04:27 (``touchup2.json``: ``routed_in_fresh_session`` 1, 11 cells changed, 35 nets routed again): WNS +5.2 ps, TNS 0, hold +8.0 ps.
So the resumed session's report part, which had run only with stand-in procedures, has now run on a real database.
The fresh global route moved wires that the round had not changed: the closing round read 8 transition or load misses on its wires (``cfg_regs`` nets at 124.6 to 147.5 ps, the lane-drive register ``cfg_regs[51]`` among them) and repaired them (4 drivers sized up; its split step read -920.9 ps in the session and was taken back, this time back to +5.2 ps; 11 nets routed again): WNS +4.8 ps, TNS 0, hold +7.9 ps, 0 violations (``touchup3.json``).
The final stage (fill, extraction, GDS) then reported WNS -25.2 ps, TNS -88.2 ps and hold +19.1 ps (``final.json``), the worst path from lane 3 to the output port ``scan_out[15]``, then ``scan_out[12]`` at -19.3 ps.
The final stage reads the constraints before its extraction, while the touch-up reads them after it, as sign-off does, so that the port budgets stand on the extracted clock wires; the 30 ps between the two figures on an output port path is likely that difference, which sign-off will settle. The top's sign-off was starting when this record was written.

Sign-off of the top of ``ba8be2d``
----------------------------------

The make above ended with the session while the top's sign-off was starting.
In the next session the same clone and build folder ran ``make -k -j2 signoff-top scan-top flat-timing targets-top THREADS=7`` at 05:30 (the lane's checks had passed in the first make, and nothing in the clone changed).

::

   FAIL  electrical   11 of 13 items passed, 240 s
           fail slew/func/SS: 20 pins over; worst _18652_/A 0.1575 ns (at most 0.12), u_post.ram_wdata[32]$_DFF_P_/SI 0.1574 ns (at most 0.12)
           fail slew/shift/SS: 20 pins over; worst _18652_/A 0.1575 ns (at most 0.12), u_post.ram_wdata[32]$_DFF_P_/SI 0.1574 ns (at most 0.12)
   PASS  slack        36 of 36 items passed, 243 s
   PASS  clocks       10 of 10 items passed, 1175 s
   PASS  gatesim      24 of 24 items passed, 1314 s
   PASS  lvs          7 of 7 items passed, 2290 s
   SCAN PASS pdd_top: 20 chains, lengths 1321 to 2582, 0 failed, build 1398 s, simulation 0 s, total 1410 s
   FAIL  func SS: setup WNS -7.7 ps TNS -9.7 ps (2 endpoints failing), hold WNS 15.4 ps TNS 0.0 ps (0 endpoints failing); ...
   PASS  func FF: setup WNS 189.1 ps TNS 0.0 ps (0 endpoints failing), hold WNS 7.9 ps TNS 0.0 ps (0 endpoints failing); ...
   PASS  shift SS: setup WNS 1352.7 ps TNS 0.0 ps (0 endpoints failing), hold WNS 15.4 ps TNS 0.0 ps (0 endpoints failing); ...
   PASS  shift FF: setup WNS 1602.5 ps TNS 0.0 ps (0 endpoints failing), hold WNS 7.9 ps TNS 0.0 ps (0 endpoints failing); ...
   TARGETS PASS pdd_top: 0 failed, 0 pending
   PASS  drc          3 of 3 items passed, 8588 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL pdd_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The drc check ran on 546 of the die's 2,728 windows and took 2 hours 23 minutes, beside two scratch runs of 7 threads each.
With the lane views, sign-off's setup met everywhere; its worst paths at SS in mode func were ``scan_in[5]`` into lane 1 (+3.7 ps), a clock gate's enable (+8.0 ps) and lane 3 to ``scan_out[15]`` (+9.0 ps).
So the final stage's -25.2 ps on ``scan_out[15]`` was its own reading of the constraints before the extraction, as the record above supposed.
Every check that had finished passed but ``electrical``; the targets read 0 of 7,603 clock pins over 60 ps at SS (worst 59.1 ps), utilization 53.4%, hold buffers 4.62% and SLVT 1.16%.

Two misses remain, each with its cause:

* ``electrical``: the 20 pins are the QN nets of six scan registers (``u_post.ram_wdata[33]``, ``u_post.ram_wdata[53]``, ``cfg_regs[120]``, ``cfg_regs[111]``, ``profile_data[80]``, ``profile_data[83]``) and the gates that they drive.
  The same 20 pins read the same on the closing round's own extraction (``touchup3_after.spef``), so the final stage did not cause them.
  The closing round started from 8 misses, sized ``_10634_`` from INVx5, ``_10939_`` from INVx6 and ``_11024_`` from INVx8 to INVx13, and ``cfg_regs[51]`` to SDFHx2; the larger inverters load their drivers' QN nets (``cfg_regs[111]`` 140.4 ps and ``cfg_regs[120]`` 148.1 ps are the QN nets of two of them), and no later round saw it.
* Flat timing at SS in mode func: ``scan_in[5]`` into lane 1's ``scan_in[1]`` pin misses by 7.7 ps and ``scan_in[4]`` into ``scan_in[0]`` by 2.0 ps, where the lane's view gave +3.7 ps and +11.0 ps.
  The view is 11.4 ps optimistic on that path: its check arcs are scalar and the top delivers a 42 ps edge at the pin, the residual that ``runs/views-vs-flat.rst`` names for lane 1's scan inputs.

The fixes are in ``959e43f``: a driver's size-up is kept step by step only while its input nets stay inside their bound, and the top's touch-up repairs setup to 12 ps, the views' measured difference with a little margin.

Clean build of ``c672eb1``, started
-----------------------------------

``make -k -j2 signoff THREADS=7 LANE_THREADS=14`` started at 09:06 in a fresh clone of ``c672eb1`` (scratch folder, ``build/`` on a new folder), beside the B lane's touch-up trial.
By 11:05 it had passed the four-state run and reached the lane's detailed routing; the session's end stops it there.
Its top will take the 20 ps setup margin of ``c131263`` and the split gate of ``90a2e2e``, neither of which has run at the top.

The same clone and build folder survived the stop, and the same command was started again there at 11:42 in the next session (nothing in the clone changed; make redid the four-state run, which passed again, and restarted the lane's detailed routing).
The lane's figures match those of the clean build of ``4eb2bd0``, stage by stage:

=================================  =======================  ====================
Lane, clean build of ``c672eb1``   setup WNS at SS          hold WNS
=================================  =======================  ====================
post-route repair (``eco.json``)   -25.1 ps                 -2.3 ps
touch-up round 1                   -1.7 ps                  +7.8 ps
touch-up round 2                   +3.1 ps                  +8.3 ps
closing round                      kept as it stood         kept as it stood
=================================  =======================  ====================

The lane's sign-off::

   SIGNOFF PASS pdd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and its scan shift (4 chains, lengths 2,581 to 2,582) and target check (``TARGETS PASS pdd_lane: 0 failed, 0 pending``) passed.
The top started global placement at 15:06 and its post-route repair at about 17:00, beside the lane's checks and scratch runs of stepping B at low priority.
This session's end stops it; the next session resumes the same command in the same clone, as before.

The machine was replaced before that build went on, so its top never finished.

Clean build of the RTL after the freeze changes
-----------------------------------------------

``make -k -j2 signoff THREADS=4 LANE_THREADS=8`` started at 00:34 in a fresh clone of the traceback change's branch, whose RTL and flow are those of ``7f665a5`` (the clone was moved to ``7f665a5`` at 01:15, before the top's synthesis, and only the top's ``pdd_ingress.sv``, the tests and the documents changed with it).
It is the first layout of the new traceback (``6005802``); the lane's ports are unchanged, and its synthesis gives 82,378 cells.

=================================  =======================  ====================  ==================================
Lane stage                         setup WNS (TNS) at SS    hold WNS              clean build of ``c672eb1``
=================================  =======================  ====================  ==================================
placement                          -7.0 ps (-0.19 ns)       not timed             -5.9 ps (build of ``df1ec4f``)
clock tree (estimates)             -70.4 ps (-24.4 ns)      +13.9 ps              not kept
global route                       -94.2 ps (-61.8 ns)      -8.6 ps               -47.8 ps (-36.7 ns), hold -13.0 ps
detailed route                     0 violations, 27.5 min   not timed
post-route repair (``eco.json``)   -39.9 ps (-1.50 ns)      -5.1 ps               -25.1 ps, hold -2.3 ps
=================================  =======================  ====================  ==================================

The worst path after the post-route repair, on its own extraction, runs from the lane's input ``prof_valid`` into the enable of the clock gate of the step registers (``_150796_``, an ICGx5 that gates 458 registers)::

   640.0 1201.1 ^ input external delay
   16.3  1220.6 ^ input44752/Y (BUFx3_ASAP7_75t_SL)
   208.8 1275.4   clock network delay (propagated)   (gate's clock pin)
   -62.4 1180.9   library setup time
                 -39.9   slack (VIOLATED)

The port's budget counts from the mean register clock arrival (561.1 ps), while the gate's clock pin sits 352 ps earlier, at the root of its 458 registers' subtree.
The other failing endpoints are PE registers (``post_q`` of PEs 6 and 7 at -28 to -15 ps, ``add_ij_q`` of PE 4 at -21 ps), led by clock skew against them: in PE 5's worst path at global route the launch clock is 583 ps and the capture clock 513 ps.
The tree stage reported a setup skew of 358 ps across the lane (``report_clock_skew``), not read further.

The post-route repair left 17 hold misses at the edge memory's write-data pins (``wd_in[111]`` at -5.1 ps).
The traceback now writes entries through side port 1, so the collect registers feed the memory's data mux with no logic between, where the port's data was tied before.
The first touch-up round's hold step buffered those pins, which lie on the setup paths of every source of the mux, so TNS went from -1,497 to -1,616 ps at an unchanged WNS of -40.8 ps, and the step was taken back.
The take-back stopped the touch-up::

   Touch-up step hold: WNS -40.8 to -40.8 ps, TNS -1496.8 to -1616.0 ps, taken back
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

``remove_buffers`` asks the global router to merge the routes of each buffer's two nets, and a buffer added since the last global route has none.
``693246a`` removes a taken-back step's buffers in the database instead and keeps a hold step unless it lowers WNS; both files were copied into the clone, and the same command was started again at 04:09, from the touch-up.
In that round the hold step was kept, the setup step (WNS -40.8 to -42.7 ps, TNS -1,616 to -42.7 ps) was taken back, and the split step's take-back left WNS at -71.8 ps and TNS at -8.36 ns on estimates against -42.7 ps before it, since the split had moved two pins of a clock net whose extracted parasitics are lost once its pins change.
After its route (0 violations) and extraction the round read WNS -49.0 ps (TNS -3.30 ns) and hold +8.3 ps, with 1,200 cells changed and 2,387 nets routed again: hold is mended, and setup is 8 ps worse than after the post-route repair.
The second round's setup step took WNS from -49.0 to -39.2 ps and TNS from -3,296 to -86.7 ps on estimates, and after its route (255 cells changed, 767 nets, 0 violations) it read::

   "wns_ns": -0.03725175723445773,
   "tns_ns": -0.03725175723445773,
   "hold_wns_ns": 0.008171213705665537,

so a single endpoint fails setup, the clock gate's enable from ``prof_valid``, and hold is +8.2 ps.
The closing round was running when this was written, and the top had been synthesized and floorplanned only.

Open for the next build: the clock gate of the step registers, whose clock pin sits at the root of its subtree while the port budget counts from the mean register arrival, and which no sizing reaches, since its path is the port's input buffer alone; the clock skew in PEs 4 to 7, which the second round repaired; a touch-up setup step that the gate takes back for 1.9 ps of WNS after it took TNS from -1,616 to -42.7 ps, and a take-back that does not restore the figures before the step when it undoes pin moves on a clock net.

Clean build of ``f2b30de``: port-enabled registers left ungated
---------------------------------------------------------------

``make -k -j2 signoff THREADS=7 LANE_THREADS=14`` started at 06:00 in a fresh clone of ``f2b30de`` (scratch folder, ``build/`` on a new folder; the machine was new, so nothing came from earlier builds).
The top's synthesis and floorplan were started by hand beside the lane (``make -C flow top-synth``, then ``top-floorplan`` once the lane's abstract existed), in the same clone and build folder, so that the top's placement could start as soon as the lane's views were written; the four-state run passed again (``FOURSTATE PASS``).

``f2b30de`` leaves ungated the registers whose enable is an input port: in the lane these are the 518 step registers enabled by ``prof_valid`` (``p_node``, ``p_step``, ``p_index``, ``p_strip``, ``p_pass``), which keep their enable as a select on D.
Their clock gate had failed setup at its enable by 37 to 40 ps after routing in the build above, since a gate's clock pin is the root of its branch, some 350 ps before the mean register arrival from which the port's budget counts.
The lane synthesizes to 85,077 cells (82,378 with the gate).

=================================  =======================  ====================  ==================================
Lane stage                         setup WNS (TNS) at SS    hold WNS              build of ``7f665a5`` above
=================================  =======================  ====================  ==================================
placement                          -7.0 ps (-0.07 ns)       not timed             -7.0 ps (-0.19 ns)
clock tree (estimates)             -1.8 ps (-0.02 ns)       +15.0 ps              -70.4 ps (-24.4 ns)
global route                       -68.6 ps (-36.2 ns)      -3.2 ps               -94.2 ps (-61.8 ns)
detailed route                     0 violations, 19.4 min   not timed             0 violations, 27.5 min
post-route repair (``eco.json``)   -25.9 ps (-1.06 ns)      -2.0 ps               -39.9 ps (-1.50 ns), hold -5.1 ps
touch-up, round 1                  -8.7 ps (-0.08 ns)       +5.5 ps               -49.0 ps (-3.30 ns), hold +8.3 ps
touch-up, round 2                  +3.1 ps (0)              +6.3 ps               -37.3 ps (one endpoint)
closing round                      no cell changed          +6.6 ps               no cell changed
final stage (``final.json``)       +3.1 ps (0)              +12.8 ps
=================================  =======================  ====================  ==================================

The first round's setup step took WNS from -25.9 to +3.0 ps on its session's figures (251 cells changed, 815 nets routed again), and the second from -8.7 to +3.1 ps (49 cells, 143 nets).
The lane took 3 hours 14 minutes from synthesis to GDS at 14 threads (global placement 34 minutes, tree 25, detailed route 23, post-route repair 38, the three touch-up rounds 51).

The lane's sign-off (``build/signoff/pdd_lane``) ended::

   SIGNOFF FAIL pdd_lane (not signed off): 25 passed; failed: rtl, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +3.1 ps at SS and hold +6.6 ps at FF (mode func), 89.7 mW on the workload, IR drop 0.22%, 0 DRC markers outside the stock rules on 128 of the die's 638 windows, 0 router violations, gatesim 24 of 24, bench 15 of 15, mutants 96.7% and 90%, line and branch coverage 99.3% and 99.0%, and 106,995 placed cells at 52.4% of the core.
``lock`` is not applicable in a clone outside the project's folder; ``signoff lock`` in the project's checkout gave ``LOCK PASS``.
The lane's scan run passed (``SCAN PASS pdd_lane``: 4 chains of 2,638 to 2,639 flops).

The three failures:

- ``electrical``: one pin over the transition limit at SS in both modes, ``_091428_/Y`` at 121.1 ps (limit 120 ps).
  It is an ``OA21x2_ASAP7_75t_R``, the largest OA21, driving the edge memory's ``wd_in[47]`` over 49 um; its load pin read 92.4 ps.
  The closing round saw the miss and sized nothing, since its family has no larger drive, and the split step reads load pins only.
  ``f3cbe00`` gives such a driver the next faster threshold flavor; on a copy of this lane's second-round database the closing round swapped it to ``OA21x2_ASAP7_75t_L`` (121.1 to 99.0 ps); after the round's route of its 4 nets (0 violations) and extraction it read setup +3.1 ps and hold +6.3 ps (``touchup3.json``: 1 cell changed).
- ``record``: cell area, synthesized cells and timed endpoints differ from ``runs/signoff.csv`` by more than 2%, since the recorded row is of the RTL before the traceback change; it is recorded again with the first passing run of the present RTL.
- ``rtl``: 10 of 33,611 compare points were left undecided by the proof (``row_oeu[15]``, ``best_de[15]`` of the eight PEs, ``u_special.oj_chain[15]``), and the random runs on which they then rest read::

     16 differences from the RTL in 64 random runs of 20000 cycles: u_core.u_array.emission[113] in cycle 1, u_core.u_array.emission[115] in cycle 1, u_core.u_array.emission[118] in cycle 1, u_core.u_array.emission[119] in cycle 1, u_core.u_array.emission[120] in cycle 1 and 11 more

  ``equiv`` proved the final netlist equal to the synthesized one, and ``gatesim`` passed on both netlists from every start, so the difference lies between the RTL and the synthesized netlist as this check reads them.
  The ``emission`` bits are the last stage of each PE's emission shift register, which the netlist names after the array's output wire, and whose next state comes from the stage before it, not from the ungated step registers.
  The check alone (``signoff run signoff/pdd_lane.toml --only rtl -D build=build/check -D stage=global``) on lanes placed without timing as CI places them fails the same way, in about 5 minutes each:
  on ``f2b30de`` with 16 differences in the same registers (``emission[112]``, ``[113]``, ``[115]`` ... in cycle 1), and on ``7f139df``, whose synthesis still gates the step registers, with 16 differences in the same registers (``emission[112]``, ``[113]``, ``[114]`` ... in cycle 1) and the same 10 undecided points.
  So ``f2b30de`` did not bring it.
  The same check on a lane of ``c672eb1`` placed the same way passed (``7 of 7 items passed``, 493 s) with the same 10 undecided points resting on the random runs and no difference.
  Between ``c672eb1`` and ``7f139df`` the lane's RTL changed only in the traceback change ``6005802`` (``pdd_traceback.sv`` and one constant in ``pdd_pkg.sv``), and the synthesis script not at all, although the traceback touches neither the PE array nor its emission registers.
  On a lane of ``6005802`` itself, placed the same way, the check fails with the same 16 cycle-1 differences (252 s), so the traceback change brings them; how a change confined to the traceback moves the emission registers' random runs is not known.
  Every difference is in cycle 1 of a run, in registers behind the clock gate whose enable is ``emission_tick``; a gate's latch has no counterpart in the RTL, so one reading was that the first edge of a random start passes or stops on the latch's random state, but the pass on ``c672eb1``, whose emission registers sit behind the same gate, argues against it. The cause is not known.


The top of this build, on the lane's views: placement +10.4 ps (24,095 cells, 50.8% of its core), tree -8.2 ps at one endpoint with hold +14.2 ps, global route -0.1 ps with hold +6.5 ps and no overflow.
Its detailed route started at about 09:45 and was in a late pass with 89 violations at 11:16, when this was written; the session's stop ends it, so the top has no figures past global route from this build.
A stepping B ECO of the lane, started by hand beside the top, was stopped by the kernel's out-of-memory killer in its detailed route (20 GB, beside a 22 GB scratch touch-up) and was not run again, since the lane must be built again with ``f3cbe00``.

Clean build of ``f2b30de`` resumed at ``80ad184``
-------------------------------------------------

The same clone was brought to ``80ad184`` and ``make -k -j2 signoff THREADS=7 LANE_THREADS=14`` was started again at 12:46.
Between the two commits only ``flow/lib/touchup_repair.tcl`` changed among the flow's inputs (``f3cbe00``), so make built the lane again from its first touch-up round, and the top from its global placement, which reads the lane's views; the stages before them have the same inputs at both commits.
Stepping B of the lane was started by hand (``make -C flow THREADS=7 lane-b``) once the lane's views were written.

=================================  =======================  ====================  ==================================
Lane stage                         setup WNS (TNS) at SS    hold WNS              the same stage at ``f2b30de``
=================================  =======================  ====================  ==================================
post-route repair (``eco.json``)   -25.9 ps (-1.06 ns)      -2.0 ps               (the same database)
touch-up, round 1                  -8.7 ps (-0.08 ns)       +5.5 ps               -8.7 ps, 251 cells
touch-up, round 2                  +3.1 ps (0)              +6.3 ps               +3.1 ps
closing round                      nothing failed           +6.3 ps               no cell changed
final stage (``final.json``)       +3.1 ps (0)              +12.8 ps              +3.1 ps, +12.8 ps
=================================  =======================  ====================  ==================================

The first round's transition step now swapped the driver that sign-off had failed at ``f2b30de`` (``Touch-up: _091428_ OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L, net u_core.u_edge.ram_wdata[47] 121.1 to 99.0 ps``), with 252 cells changed and 819 nets routed again (251 and 815 before), and the closing round read ``0 transition or load misses`` and kept the layout.
The three rounds took 40 minutes at 14 threads, and the lane's GDS and views were written by 13:40.

The lane's sign-off in the clone (``build/signoff/pdd_lane``) ended::

   SIGNOFF FAIL pdd_lane (not signed off): 26 passed; failed: rtl, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``electrical`` passed, and the figures are those of ``f2b30de`` within a few tenths of a picosecond: setup +3.1 ps at SS and hold +6.3 ps at FF (mode func), 89.7 mW, IR drop 0.22%, 0 DRC markers outside the stock rules on 128 of 638 windows, gatesim 24 of 24, mutants 96.7% and 90%, coverage 99.3% and 99.0%, port skew 30.8 ps, 106,995 placed cells.
``rtl`` failed with the same 16 cycle-1 differences, which ``runs/rtl-check-random-runs.rst`` reads as the check's start state; ``tests/rtlsim`` passed on this lane's ``final.v`` (6 of 6 runs, 360,006 cycles) and failed on a copy with one emission flop's D moved (2 of 2 runs).
The lane's scan run (``SCAN PASS pdd_lane``: 4 chains of 2,638 to 2,639 flops) and target check (``TARGETS PASS pdd_lane``: clock pins worst 55.5 ps, 0 of 15,171 over 60 ps; SLVT 3.63%; hold buffers 3.57%; 52.4% of the core) passed.

With the ``tool:`` rows in ``signoff/pending``, the lane's sign-off was run again in the project's checkout on the same databases, to renew its row of ``runs/signoff.csv`` (``signoff run signoff/pdd_lane.toml -j 4 -D build=<the clone's build folder> --record``, 14:41 to 15:38, beside the top's route and the lane's stepping B)::

   SIGNOFF OPEN pdd_lane (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed there, and every figure matched the run in the clone.
