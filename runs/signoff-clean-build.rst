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
