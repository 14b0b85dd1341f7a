Stepping B ECO, first trial on the lane
=======================================

Stepping B adds 4 ps of hold uncertainty (10 ps at SS and FF) and lowers the data transition limit from 120 to 80 ps, as a timing-only ECO on stepping A's routed levels.
``make -C flow lane-b`` runs ``flow/lib/eco_b.tcl`` on the lane's A database (``final.odb``) and then ``flow/lib/final_b.tcl``, the GDS and the lane's B views; ``top-b`` does the same at the top with the lane's B views.
This record covers the first trials of the lane's ECO at 2 threads on a scratch copy of the fourth pass's lane with its touch-up (the layout that the clean build repeats).
None reached a routed B database.

The ECO
-------

It reads A's extracted parasitics at SS and FF, then B's constraints (``func_b.sdc`` sources ``func.sdc`` and sets the hold uncertainty and the transition limit), and takes these steps, each taken back if it costs setup:

- size up the drivers of data nets over 80 ps, in up to three passes, and give sizes back on any path that lost setup;
- split the nets still over the limit with a buffer halfway along;
- put delay cells at each short endpoint's capture pin (BUFx2, then HB1xp67 to HB4xp67, up to three in a chain), each grown until the lane's 8 ps margin is met;
- run ``repair_timing -hold`` only on what is left, and sizing-only setup recovery only if WNS is negative.

It legalizes only new and resized cells, counts moved cells against the 3% limit, and routes the changed nets incrementally.

Figures before routing
----------------------

From the last trial's log, on A's extracted wires with placement estimates for the new nets:

=========================================  ========================  ========================
Lane                                       A with B's constraints    after the repair steps
=========================================  ========================  ========================
Setup WNS / TNS at SS                      +0.34 ps / 0              +0.33 ps / 0
Hold WNS SS / FF (10 ps uncertainty)       +9.59 / +3.75 ps          +14.09 / +8.02 ps
Data nets over 80 ps at SS (worst)         1,392 (119.0 ps)          11 (111.6 ps)
Clock-tree pins over 80 ps (worst)         27 (116.5 ps)             27 (116.5 ps)
SLVT share                                 4.44%                     4.42%
Hold-buffer area                           3.66%                     3.86%
=========================================  ========================  ========================

480 cells were added (98 split buffers and 382 delay cells), 1,296 resized (634 of them SDFHx1 to SDFHx2) and 387 moved, 0.35% of the 112,003 placed cells.
A first version that ran ``repair_design`` added 5,257 buffers and cost 64 ps of setup, and was dropped.

Second trial, routed
--------------------

The same ECO ran once more at 4 threads on the same A lane (scratch, the fourth pass with its touch-up), with the step that routes again a net whose pin the router cannot reach.
The route stopped twice with DRT-1231, each time on a pin of a net that the ECO had not touched, and the step took that net's wires off and routed again::

   [ERROR DRT-1231] Pin u_post.row_record\[7\]\[3\]$_DFF_P_/SI does not have access point
   ECO B: route stopped on u_post.row_record\[7\]\[3\]$_DFF_P_/SI, net net48977 routed again
   [ERROR DRT-1231] Pin u_special.q1_begin_part\[0\]$_DFF_P_/D does not have access point
   ECO B: route stopped on u_special.q1_begin_part\[0\]$_DFF_P_/D, net _002497_ routed again

The third route ran all 64 passes but stayed at 809 violations from an early pass on (317 shorts, 206 end-of-line keep-outs, 122 cut spacings, 84 metal spacings).
Many shorts name a register instance (8 markers on ``rec_data[29]$_DFF_P_``, 8 on ``u_core.u_array.g_chain[1].from_up[30]$_DFF_P_``).
The ECO resized 634 registers from SDFHx1 to SDFHx2, and wires of nets outside the list routed again may cross their new pins; this was not traced marker by marker.
Routing took 86 minutes.

=========================================  ========================  ========================
Lane, routed on the ECO's extraction       A with B's constraints    after the ECO
=========================================  ========================  ========================
Setup WNS / TNS at SS                      +0.34 ps / 0              +0.14 ps / 0
Hold WNS SS / FF (10 ps uncertainty)       +9.59 / +3.75 ps          +16.61 / +4.67 ps
Data nets over 80 ps at SS (worst)         1,392 (119.0 ps)          90 (106.2 ps)
Clock-tree pins over 80 ps (worst)         27 (116.5 ps)             27 (116.6 ps)
Route violations                           0                         809
Cells moved                                                          387 (0.35%)
=========================================  ========================  ========================

The routed wires lengthened the repaired nets: 11 nets over 80 ps on placement estimates became 90 once extracted.
``check_targets.py --stepping b`` on this database failed on 358 data pins over 80 ps and on 167 clock pins over 60 ps at SS; moved cells, utilization, SLVT and hold buffers passed, and the scan shift through its 4 chains passed.
The clock pins are those of stepping A's tree, which ``runs/closure-clock-nets.rst`` takes up in A itself, so this trial's A is not the one that B will start from.

For the next ECO run: take the wires off every net whose shapes cross a new, resized or moved cell, not only the nets on its pins; aim the transition repair inside 80 ps by the margin that routing adds (about 25 ps here); and route in a fresh session after a DRT-1231 stop, as the aborted route leaves its state behind.

Third trial: every data net routed afresh, then a touch-up
----------------------------------------------------------

The ECO of ``5377933`` routes every data net afresh along the global routes that it holds from its start, and keeps stepping A's clock wires except on changed cells; its transition repair aims 20% inside 80 ps.
It ran at 3 threads in a scratch folder on the lane of ``8fa718b`` (stepping A's layout with the split clock tree, setup +2.0 ps), and a touch-up on its routed result followed with the flow as committed after ``5377933`` (4 threads).

==============================================  ====================  =====================  =====================  ==================
Lane (SS and FF, B's 10 ps hold uncertainty)    A, B's constraints    ECO, before routing    ECO, routed            touch-up, routed
==============================================  ====================  =====================  =====================  ==================
Setup WNS / TNS                                 +1.96 ps / 0          +1.51 ps / 0           -3.55 ps / -12.4 ps    +1.76 ps / 0
Hold WNS SS / FF                                +14.74 / +4.00 ps     +21.47 / +4.63 ps      +19.51 / +2.93 ps      +8.0 ps (worst)
Data nets over 80 ps (worst)                    1,401 (119.4 ps)      13 (109.5 ps)          160 (97.8 ps)          34
Route violations                                                                             0                      0
==============================================  ====================  =====================  =====================  ==================

The ECO added 398 cells (split buffers and delay cells at capture pins), resized 1,319 and moved 416 (0.37% of 112,941 placed cells); the route of 99,833 data nets and 4,893 changed nets took 67 minutes at 3 threads and ended with no violation, where the second trial had stopped at 809.
The fresh wires took setup to -3.55 ps and left 160 data nets over 80 ps that the estimates had not shown.

The touch-up's first version (its A steps with B's constraints) sized 130 drivers at once, which cost 10.9 ps of setup and was taken back whole; its split step then put 729 buffers in, and taking them back left those nets on placement estimates, at -37.8 ps of setup.
It now keeps each driver's size-up only if setup holds (127 kept, 3 given back), and its split step and clock step are off for B, since the tree is frozen and a split cannot be taken back cleanly.
Its first round took setup from -3.55 to +1.76 ps with hold at +8.0 ps, routed 554 nets again with no violation, and left 174 pins on 34 nets over 80 ps: their drivers are at their largest size, or a larger one costs setup.
A closing round found the same 34 nets and sized 2 more drivers; it was stopped during its route, to keep memory for the clean build beside it, so its routed figures do not exist. A split of those nets, each kept only if setup holds, is the next step.

The first version of the touch-up also stopped at legalization (DPL-0036), since the ECO fills its rows: the touch-up now takes the fill out, and ``final_b.tcl`` fills again.

Split net by net, first run
---------------------------

``c23c7c2`` turns the B touch-up's split step on with a 76 ps aim (``eco_b_split_slew_ps``): each split is timed at once and its buffer removed if WNS falls under the touch-up's setup margin (or its old figure) or TNS falls, and clock nets take no buffer.
It ran once, in a scratch folder at ``ba8be2d`` (7 threads, 01:04 start): ``make -C flow lane-b`` on the lane of the clean build of ``4eb2bd0`` (the A lane that sign-off passed).
An earlier start beside the top's build was ended by the scratch memory guard at 2 GB free during the ECO's detailed route.

The ECO's own figures (SS and FF, B's constraints; ``eco.log``)::

   ECO B before: wns_ps=3.13, tns_ps=0.00, hold_SS_ps=23.90, hold_FF_ps=4.26, slow_data_nets=1386.00, worst_data_slew_ps=118.93, ...
   ECO B after: wns_ps=-9.32, tns_ps=-30.77, hold_SS_ps=23.30, hold_FF_ps=6.29, slow_data_nets=147.00, worst_data_slew_ps=115.22, ...
   ECO B: 208 cells added, 1285 resized, 394 moved (0.35% of 113321 placed cells)

The touch-up's steps (``touchup.log``)::

   Touch-up step setup: WNS -9.3 to 3.0 ps, TNS -30.8 to 0.0 ps, kept
   Touch-up: 147 nets over the transition limit, 113 drivers sized up
   Touch-up step transition: WNS 3.0 to 0.2 ps, TNS 0.0 to 0.0 ps, taken back
   Touch-up: 677 slow nets split
   Touch-up step split: WNS 3.0 to -57.2 ps, TNS 0.0 to -3058.9 ps, taken back
   Touch-up step split taken back: WNS -57.6 ps, TNS -3084.9 ps

The first split (``net37841``) read WNS 3.0 to -35.4 ps and was removed, and the next split's "before" figure was -2.7 ps, not 3.0: removing a buffer does not give the net back its timing, since the merged net has lost its extracted parasitics and is timed on a placement estimate.
Each of the 63 removals lowered the figure that the next split was judged against, so the gate drifted with them, and the step's own take-back left -57.6 ps on the same estimates.
These figures are the session's estimates, not the layout's: after the round's route and a fresh extraction the touch-up wrote WNS -14.3 ps, TNS -0.180 ns and hold +7.4 ps (46 cells changed, 113 nets routed again; ``touchup.json``), since the step's buffers were all taken back and only the setup step's sizing stayed.
So the split step did not reduce the slow nets in this run, and the gate needs a baseline that a removal cannot move (for example a net's own slack read before it is split, with no removal), which is not written.
The second round (``touchup2``) read WNS -14.3 ps on the routed wires; its setup step took it to +3.3 ps, the transition step was taken back again, the split step split 497 nets and was taken back (WNS -52.4 ps after the take-back, on estimates), and after its route and extraction it wrote WNS -2.0 ps, TNS -3.3 ps, hold +7.9 ps (32 cells changed, 89 nets routed again).
So the B lane ends these two rounds with setup still negative and the 147 data nets over 80 ps that the ECO left (not counted after the rounds); its final stage, views and B sign-off were not reached in the session.

Split gates on the B lane, second and third runs
------------------------------------------------

Both runs start the B touch-up's first round from the ECO's routed database of the run above (``eco.odb``, WNS -9.3 ps, 147 data nets over 80 ps), in scratch clones, 7 threads, beside the top's runs.
In both, the transition step is now held to the guard of its own size-ups (``959e43f``): it sized 113 drivers and was kept at WNS +0.2 ps, where it had been taken back whole at +0.9 ps.

Run 2 (``959e43f``): each split is judged against the same net with its buffer taken out again, both on placement estimates.
No split failed that test; 584 were kept, and the session read WNS -50.5 ps on estimates::

   Touch-up step transition: WNS 3.0 to 0.2 ps, TNS 0.0 to 0.0 ps, kept
   Touch-up: 584 slow nets split
   Touch-up step split: WNS 0.2 to -50.5 ps, TNS 0.0 to -2035.3 ps, kept

After the round's route (1,640 nets) and a fresh extraction: WNS -42.4 ps, TNS -1.431 ns, hold +7.6 ps (``touchup.json``).
A probe of the routed round on its own extraction with B's constraints found 59 endpoints failing setup, 56 of them through a split buffer; the worst path runs through ``slewbuf_split_33253150``, a BUFx4 that takes 70.5 ps to drive 14.6 fF at SS.
So the splits cost setup that the estimate-against-estimate test did not show: the unsplit net on estimates is itself slow (a long routed net on upper layers is faster than its estimate), and the weak buffer was never sized to its load.
The run was stopped after the first round.

Run 3 (``f6b8beb``): each split is judged by the worst setup slack through the net's driver, against that slack on the routed wires before any split (or the 3 ps guard, where it was higher).
62 splits failed that test (the first, ``net37841``, from 9.6 to -35.4 ps), 572 were kept, and the session read WNS -57.2 ps, most of it the nets whose buffers were taken out again and are now timed on estimates.
The kept set is nearly that of run 2, so the run was stopped before its route.

Run 4 (``90a2e2e``): as run 3, with each split's buffer sized to its load before the gate (each larger size kept while the slack through the driver gains by it).
The first candidate, ``net37841``, read -2.2 ps in the session (-35.4 ps with the BUFx4) and was still refused; 22 splits were refused and 612 kept (524 buffers ended at BUFx4f, 88 larger, 6 stayed BUFx4), and the session read -57.2 ps on estimates.
A first attempt of this run was ended by the scratch memory guard in its detailed route (beside the top's sign-off), and the run was started again.
After the round's route (1,696 nets) and a fresh extraction: WNS -29.9 ps, TNS -1.424 ns, hold +7.4 ps (``touchup.json``).
The same probe found 137 endpoints failing setup, 101 of them through a split buffer, and 144 pins on 29 data nets over 80 ps (the ECO left 147 nets over 80 ps).

So sizing the buffer took a third of the loss back, and the splits clear most of the transition misses, but a gate on placement estimates still keeps splits that cost setup once routed: in the session each kept split held its net's slack at or above 3 ps (or its routed figure), and after the route the worst path through a split buffer stands at -29.9 ps.
Where the estimate goes wrong (the split nets' routes, or the buffers' legalized places) was not traced.
Ways that remain: judge the splits on the routed wires (a round that routes its splits, reads the extraction and takes back those on failing paths before its last route), place the B splits in the ECO itself, before its fresh route of every data net, or give the drivers that no split may serve a faster threshold flavour (re-Vt is allowed in B).
The closing round of run 4 (``touchup2``, same code) read -29.9 ps and 146 transition or load misses on the routed wires, took setup to +3.1 ps by sizing in the session, split 54 more nets, and after its route (329 nets, 0 violations) and extraction wrote WNS -12.8 ps, TNS -20.5 ps, hold +8.1 ps.
On its extraction the probe found 5 endpoints failing setup, all 5 through a split buffer, and 69 pins on 14 data nets over 80 ps.
The run's final stage and views were being written when this record was written; B's sign-off did not run.


Threshold swap on the closing round's wires
-------------------------------------------

Every closing step above that mends setup or transitions changes wires and is timed on placement estimates until it is routed.
The kit's RVT, LVT and SLVT cells of one name have the same outline and pin shapes (the cell LEFs differ only in the threshold layer), so a threshold swap changes no wire and can be timed exactly on the last round's extraction.
``flow/lib/threshold_swap.tcl`` is a stage after the closing round: for each endpoint under the touch-up's setup margin it swaps the cells of its worst path one flavour faster (R to L, L to SL), then the drivers of data pins over their transition limit, keeping a swap only if it gains, the setup slack through every net that feeds the cell holds, and the hold slack through the cell holds.
Registers, cells on clock nets and memories keep their flavour.
It reads the parasitics again at the end and stops if the figures moved.

Run on the closing round of run 4 (``touchup2`` of the B lane, with its own extraction and B's constraints; scratch, 2 threads, about 6 minutes)::

   Threshold swap before: setup WNS -12.8 ps, TNS -20.5 ps; hold 25.3 ps at SS, 8.1 ps at FF; 69 pins over their transition limit
   Threshold swap: 105033 cells, 2798 SLVT (2.66%), at most 7705 more
   Threshold swap: setup pass 1, 7 endpoints under 2.0 ps, 5 swaps, WNS 2.9 ps, TNS 0.0 ps
   Threshold swap: transition pass 1, 12 swaps
   Threshold swap after: setup WNS 2.9 ps, TNS 0.0 ps; hold 25.3 ps at SS, 8.1 ps at FF; 45 pins over their transition limit

Fourteen cells changed (among them the split buffer ``slewbuf_split_3753135``, R to L, and its driver ``place39140``, L to SL); SLVT went from 2.66% to 2.68% of the cells.
The 45 pins left are on 8 data nets: ``net25176`` (a BUFx24 at SLVT, 11 loads, 128 ps), ``net37841`` (BUFx10 at SLVT, 15 loads, 94 ps), and six nets at 80.2 to 86.8 ps whose drivers are at SLVT.
The closing round had refused the splits of the first two and of ``_036266_`` at 0.6 to 3.0 ps under its guard.
So the stage now follows the B closing round in the flow (``swap.odb``, read by ``final_b.tcl``), and B's lane splits may spend 10 ps more than the guard (``eco_b_split_recoverable_ps``), which the swap stage is to recover; the top keeps its whole guard, since it covers the lanes' views' optimism on paths into a lane.

Run 5 (``bb6613c``, scratch): the closing round of run 4 again from the same first round, with the 10 ps allowance, then the swap stage.
The round kept 65 splits and read -8.0 ps on estimates (run 4: 54 splits, -38.0 ps, most of it the nets whose refused buffers were taken out again and left on estimates).
After its route (350 nets) and extraction: WNS -18.4 ps, TNS -393.4 ps, hold +8.1 ps, 27 pins over their transition limit (run 4: -12.8 ps, 69 pins).
The swap stage then::

   Threshold swap before: setup WNS -18.4 ps, TNS -393.4 ps; hold 25.4 ps at SS, 8.1 ps at FF; 27 pins over their transition limit
   Threshold swap: setup pass 1, 55 endpoints under 3.0 ps, 34 swaps, WNS 1.1 ps, TNS 0.0 ps
   Threshold swap: setup pass 2, 1 endpoints under 3.0 ps, 1 swaps, WNS 3.0 ps, TNS 0.0 ps
   Threshold swap: transition pass 1, 8 swaps
   Threshold swap after: setup WNS 3.0 ps, TNS 0.0 ps; hold 25.4 ps at SS, 8.1 ps at FF; 12 pins over their transition limit

The 12 pins are on 3 data nets: ``_059581_`` (AOI21x1 at SLVT, 9 loads, 83.0 ps), whose split the round refused at -9.7 ps against a floor of -7.1 ps, and ``net34441`` (86.7 ps) and ``net26940`` (81.0 ps), which the round split and which read 45.3 and 42.5 ps on estimates and over 80 ps once routed.
So ``7eb1c7d`` adds a last touch-up round after the swap, where anything still fails, and a second swap after its route, and raises the allowance to 15 ps.

Run 5 went on with the code of ``7eb1c7d`` and then ``acae257`` (the first swap and the rounds before it kept as they were; scratch, 7 threads at low priority beside the clean build):

=========================  ==============  ==============  ===============  ==============  ===============
B lane, own extraction     closing round   first swap      last round       second swap     round 4, swap
=========================  ==============  ==============  ===============  ==============  ===============
setup WNS at SS            -18.4 ps        +3.0 ps         -11.1 ps         +3.2 ps         -20.7 / +3.2 ps
setup TNS                  -393.4 ps       0               -97.1 ps         0               -168.8 ps / 0
hold WNS (FF)              +8.1 ps         +8.1 ps         +8.0 ps          +8.0 ps         +8.3 ps
pins over 80 ps            27              12 (3 nets)     5                3 (1 net)       0
cells swapped                              43                               11              3
=========================  ==============  ==============  ===============  ==============  ===============

The last round split 13 nets (its aim is 76 ps, so it split more than the 3 nets over 80 ps) and routed them; the one net left after the second swap, ``net38826`` (a BUFx12 at SLVT, whose input is at 71 ps), had been split by that round on estimates.
Round 4 split 4 nets, and after its route and the third swap nothing is over its transition limit and setup and hold meet with B's constraints at SS and FF in mode func.
SLVT went from 2.66% to 2.70% of the cells.
The final stage of this layout read WNS +3.2 ps and hold +8.3 ps at FF, +25.3 ps at SS (``final.json``).
So the rounds converge on the lane, each leaving fewer nets that its own estimates misjudged, and each swap takes back what its round's splits cost.
These figures come from the flow's own timing at SS and FF in mode func.

Sign-off of this layout, ``signoff run signoff/pdd_lane_b.toml -j 4`` (scratch clone of ``7eb1c7d``, the A lane of ``ba8be2d`` beside it; a first run on the layout after the second swap was ended by the scratch memory guard)::

   PASS  frozen       6 of 6 items passed, 650 s
   PASS  electrical   13 of 13 items passed, 1468 s
   PASS  slack        36 of 36 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 5537 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pdd_lane_b: run once with --record, and commit it
   SIGNOFF FAIL pdd_lane_b (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Its figures: setup +3.2 ps at SS, +124.6 ps at TT, +188.5 ps at FF in mode func (mode shift +1.58 ns at SS); hold +25.3 ps at SS, +15.1 ps at TT, +8.3 ps at FF; 919 cells added, 1,535 resized and 440 moved (0.42% of 105,062 placed cells, against 3%); power 89.2 mW; IR drop 0.27%.
Every check that judges the layout passed; ``record`` fails because no sign-off of stepping B has been recorded in ``runs/signoff.csv``, which a ``--record`` run on the layout that a clean build makes will add.
The layout is a scratch one: its ECO and first round ran with earlier code, so the clean build is still to show the same result.


The top's ECO, first runs
-------------------------

On the top of the touch-up of ``959e43f`` (the scratch layout whose sign-off passed every check through ``lvs``; lanes are the A lane of ``ba8be2d``), with the B lane's views of run 5 after its third swap (scratch, 7 threads at low priority beside the clean build).
B's constraints read 1,581 data nets over 80 ps (worst 117.2 ps), setup +9.2 ps and hold +3.9 ps at SS, +5.4 ps at FF, before any change.

First run (``bb6613c``): the ECO sized 1,525 drivers and split 128 nets; legalizing the size-ups moved 878 cells, and the ECO stopped itself::

   ECO B: 158 cells added, 1530 resized, 878 moved (3.11% of 28240 placed cells)
   Error: eco_b.tcl, 463 the ECO moved 3.11% of the placed cells, over the 3.0% allowed

The specification allows 3%.
The top's cells are fewer and denser than the lane's (the lane's ECO moved 0.35%), so each size-up that does not fit its place moves it.
``e46f2e2`` gives each slow net's driver at the top the SLVT cell of its own size first, which keeps its outline, up to 10% SLVT cells; only nets still over the limit take a larger cell.
Second run::

   ECO B: first threshold pass gave 1565 drivers the SLVT cell of their size, 327 data nets still over the limit
   ECO B: first sizing kept 1598 sizes, 39 data nets still over the limit
   ECO B: 33 slow nets split, 6 left: net18138 net18140 net4004 net3973 net4009 {scan_in[15]}
   ECO B: 74 delay cells at 74 capture pins, 0 endpoints still under the margin
   ECO B repaired: wns_ps=9.16, tns_ps=0.00, hold_SS_ps=-32.84, hold_FF_ps=-23.17, slow_data_nets=2.00, worst_data_slew_ps=81.33, ..., slvt_pct=7.39, hold_area_pct=4.72
   ECO B: 107 cells added, 1598 resized, 260 moved (0.92% of 28240 placed cells)

So the threshold pass takes the moved share from 3.11% to 0.92%, and SLVT to 7.4% of the cells (the specification allows 25%).
The hold figure after the repair (-32.8 ps at SS, -23.2 ps at FF, on placement estimates) disagrees with the hold step's own count of no endpoint under the margin; the first run read +15.3 ps there. The hold step ran after the threshold pass, so the faster drivers alone do not explain it; its cause was not traced.
The run was ended by the scratch memory guard in the ECO's detailed route (beside the clean build's top routing and two sign-off runs), so no routed B top exists yet.


The ECO at ``26bb9d0`` on a scratch copy of the lane
-----------------------------------------------------

A scratch copy of the lane's final stepping-A database of the clean build of ``f622412`` (brought forward to
``26bb9d0``), 4 threads, the ECO of ``26bb9d0``: before the ECO, WNS +3.1 ps and 1,394 data nets over stepping B's
80 ps.
Its first sizing kept 1,262 of 1,296 sizes (its give-back rounds took back 10 and then 1; WNS 2.6 ps) and left 157
nets over the limit, where the ECO before ``26bb9d0`` gave back every size in its third round: it compared the
changes on failing paths by the timer's names, which drop the escapes of bus brackets that the database keeps, so no
register's change was ever found.
Its split step, timed a batch of 100 splits at a time (``efc6e2c``), split 127 nets and left 30 in 278 s, where
timing the design once a split had been on course for over ten hours.
The hold step and route were running when the session ended, so this run has no routed figure, and the build that
followed (clean build of ``5b2b1c8``) did not reach stepping B.

What failed or is open
----------------------

Open after run 5 and the top's first ECO runs:

- The B lane meets its limits only on a scratch layout whose ECO and first round ran with earlier code; no clean build has run the present B flow.
- The top's B ECO read hold -32.8 ps at SS after its repair (on estimates, cause not traced) and has not been routed; the top's B views, flat timing, scan and sign-off have not run.
- No row for ``pdd_lane_b`` or ``pdd_top_b`` in ``runs/signoff.csv``.

From the earlier trials (some since superseded, as the sections above say):

- Detailed routing stopped twice after its second pass with DRT-1231 (a pin without an access point) on ``u_post.row_record[7][3]$_DFF_P_/SI``, a net that the ECO had not touched, in the second trial; the third trial, which routes every data net afresh, did not stop.
- 34 data nets over 80 ps after the B touch-up on the lane (third trial); the top's ECO and both levels' B sign-off have not run on a layout with this touch-up.
- The 27 clock-tree pins are clock buffer inputs and one clock gate output at 94 to 117 ps at SS. OpenSTA judges them against the 80 ps design limit, not the 60 ps clock limit, and the frozen tree cannot be changed to meet it.
- 11 data nets stay over 80 ps: the driver is at its largest size, or a split would cost setup.
- Not run: shift mode, TT, the routed figures, ``final_b.tcl``, the GDS, the B views, ``top-b`` and the B sign-off (``signoff/pdd_lane_b.toml``, ``signoff/pdd_top_b.toml``).
- The 80 ps limit cannot stand as ``max_slew_ns`` in the B configurations, since the locked limits that they include set 120 ps and signoff refuses a second value. B's constraints carry the 80 ps.
- Pin access took 12 minutes 51 seconds and each routing pass 17 to 19 minutes at 2 threads.
