# Wollongong-PDD

Wollongong-PDD is a four-lane profile-HMM posterior decoder and domain definer for ASAP7 at 937.5 MHz.
Each lane runs local multihit Forward, Backward, posterior decoding, an optimal-accuracy fill and traceback on one protein envelope of up to 128 residues against a profile of up to 256 nodes.
The top level streams the profile to the four lanes in lockstep, defines domains from the posteriors and packs the results onto a 128-bit AXI4-Stream.

![Routed lane](runs/pdd_lane_routed.png)

The routed lane (clean build at `df1ec4f`): 13 memories in facing pairs on the west, the PE array and controllers along the port edge on the east; fill is not drawn. The routed block top of the same build is in `runs/pdd_top_routed.png` (memory file against the west lanes, lane-drive registers along both edges of the logic strip), the placed levels of the second pass in `runs/pdd_lane_placed.png` and `runs/pdd_top_placed.png`, and the new top floorplan's candidates in `runs/top-floorplan-*.png`.

The specification is `doc/plan.rst`, the ports, packets and registers are in `doc/interface.rst`, and the design review is `doc/design_review.rst`.
Run records are in `runs/`.

## Status

Stage: stepping A's clean build at `5377933` signed off the lane; its top stopped in the touch-up's detailed route, and the design is not signed off.

- One `make -k -j2 signoff THREADS=7 LANE_THREADS=14` from a fresh clone of `5377933` (`runs/signoff-clean-build.rst`) gave the lane SIGNOFF PASS (28 checks; setup +3.1 ps at SS, hold +8.1 ps at FF), its scan shift and the four-state run passed, and the lane's targets failed on one clock-network pin at 61.5 ps at SS (1 of 14,713, against 167 in the clean build of `df1ec4f`).
- The top's first touch-up round stopped with DRT-1231 (no access point on the pin `u_ingress.load_last[7]/D`), so the top was not signed off in that run and nothing after its layout ran (top sign-off, flat timing, top scan and targets, stepping B).
- The lane's pin is fixed after the run and not yet rebuilt from a clean checkout: the touch-up's split step now holds the lane's clock pins to the 58 ps clock aim (`5d72f75`; on the lane's post-route database it took the pin to 35.5 ps, with setup +1.9 ps, hold +8.1 ps and no clock pin over 60 ps after the first round). The top's DRT-1231 is not fixed: the touch-up routes through stepping B's retry (`52d30d1`), which did not end clean (next point).
- The top's touch-up, run again from that build's post-route database with the fixes (scratch), met DRT-1231 on the same pin; the retry routed on but left 274 violations (107 shorts) that the rounds did not clear, so the retry inside one session is not the fix, and the in-session retry of stepping B's second lane trial had ended the same way (809). Its second round also split the lanes' feed net and a clock gate's output at the 58 ps clock aim and lost 86.5 ps of setup, so the top's split step holds clock pins to its data aim again (108 ps, as `5377933` did in effect); the lane keeps 58 ps.
- The tree stage of `5377933` sizes slow clock drivers up their ladder, halves slow nets by place until each group is compact, and reads the constraints again between passes, which it had not, so that nets split in one pass were timed with no wire in the next (`runs/closure-clock-nets.rst`). At global route the top's clock-network pins over 60 ps at SS fell from 23 to 2 and the lane's from 9 to 0 on the same placements.
- A closing touch-up round (`touchup3`) runs only where the second round's routed wires fail setup, hold or a limit; the top's one hold miss at FF of `8fa718b` (-6.0 ps) came from the second round's own route.
- Stepping B: the ECO now routes every data net afresh (the lane's trial routed with 0 violations, against 809 before) and a B touch-up with per-driver gating follows it; on the lane of `8fa718b` it ended at setup +1.8 ps and hold +8.0 ps with B's 10 ps uncertainty, with 34 data nets still over 80 ps (`runs/stepping-b-eco.rst`). B is not signed off.
- The RTL is frozen at `b662f1b` (`runs/rtl-freeze.rst`); since then only a simulation-only assertion of the lane core changed (`b2db853`).

The planned size is 76,000 cells a lane at P = 8, three times the specification's estimate of 25,000 a lane (114,000 in all), since a PE synthesizes to about 4,500 cells; the size check allows 152,000.
The lane's core is sized from 52% of its final cell and memory areas, and the top's column from 54% of its own.
The timing views are written without a driver on any input; the lane's views of `8fa718b` came within 7.7 ps of flat timing at every port and corner (`runs/abstract-accuracy.rst`).

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (28 checks) | clean build of `5377933` | met |
| sign-off, top | SIGNOFF PASS | not run: the layout stopped in its touch-up (DRT-1231); at `8fa718b` (scratch) only `slack` failed (hold -6.0 ps at FF on 1 endpoint) | clean build of `5377933` | open |
| clock transition, every clock-net pin (own check at SS) | at most 60 ps | lane 1 pin over (61.5 ps); top not measured; before: lane 167, top 138 (`df1ec4f`) | clean build of `5377933`, `check_targets.py` | open (fixed in `5d72f75`, not rebuilt) |
| clock transition at the sinks (sign-off, TT) | at most 60 ps | lane 33.2 ps | clean build of `5377933` | met at the lane |
| four-state reset simulation | no unknown control output | pass | clean build of `5377933` | met |
| bench, bit-exact against the model | 12 runs pass | 12 of 12 pass (15 items) at the lane | clean build of `5377933` | met at the lane |
| gate-level simulation of the final netlists | pass from every start | lane 24 of 24 | clean build of `5377933` | met at the lane |
| cycles a full-size envelope a lane, scaled to P = 8 | at most 27,000 | 25,763 | clean build of `5377933` | met |
| coverage, lines / branches | 90% | lane 99.6% / 99.4% | clean build of `5377933` | met at the lane |
| mutants caught | 85% all, 70% control | lane 96.7% / 85.0% | clean build of `5377933` | met at the lane |
| lane cells | planned 76,000, at most 152,000 | 75,324 (buffers and ties aside) | clean build of `5377933` | met |
| lane die area (goal `lane_outline`) | at most 62,900 um2 | 61,132 um2 | clean build of `5377933` | met |
| block die area (goal `block_outline`) | at most 274,700 um2 | 267,161 um2 (610.416 x 437.670 um) | clean build of `df1ec4f`'s top sign-off | met (not measured since) |
| setup at SS, lane / top | WNS at least 0 | lane +3.1 ps; top not reached at `5377933` (+7.9 ps at `8fa718b`, scratch) | clean build of `5377933` | met at the lane |
| hold at every corner, lane / top | at least 0 | lane +8.1 ps at FF; top not reached at `5377933` (-6.0 ps at FF at `8fa718b`, scratch) | clean build of `5377933` | met at the lane |
| flat timing of the top with every lane as gates | no violation | not run at `5377933`; at `8fa718b` (scratch) FF hold -6.0 ps on the endpoint that sign-off failed | | open |
| port registers near the mean arrival | within 53.3 ps | lane 40.6 ps at SS | clean build of `5377933` | met at the lane |
| data transition | at most 120 ps | lane 117.0 ps at SS (sign-off's electrical check passed) | clean build of `5377933` | met at the lane |
| IR drop, lane / top | 1.0% / 1.5% | lane 0.28%; top 0.63% at `df1ec4f` | sign-off runs | met |
| DRC, LVS, routing | clean | lane clean (0 DRC, 0 router violations) | clean build of `5377933` | met at the lane |
| power on the workload, lane / block | reported | lane 89.1 mW; block 392.0 mW at `df1ec4f` | sign-off runs | (figure) |
| lane utilization | 52% | 52.6% of 60,059 um2 | clean build of `5377933` | met |
| top utilization (own core) | 54% | 53.4% of 20,374 um2 at `8fa718b` (scratch) | `check_targets.py` | met (within a point) |
| channel between stacked lanes | at most 12 um (plan 2 um) | 2.02 um | `check_targets.py` at `8fa718b` | met |
| SLVT cells, lane / top | at most 25% | lane 2.65%; top 1.12% at `8fa718b` | `check_targets.py` | met |
| hold buffers, lane / top | under 10% of cell area (aim 5%) | lane 4.25%; top 5.21% at `8fa718b` | `check_targets.py` | met |
| scan shift through every chain | pass | lane 4 chains pass; top 20 chains at `8fa718b` | `tests/scan` | met at the lane |
| timing views against flat timing | stated | lane of `8fa718b` within 7.7 ps at every port and corner | `make abstract-accuracy` | stated for the lane |
| stepping B at both levels | SIGNOFF PASS | not signed off: lane trial at setup +1.8 ps, hold +8.0 ps, 34 data nets over 80 ps | `runs/stepping-b-eco.rst` (scratch) | open |

Open items: the top touch-up's DRT-1231 on `u_ingress.load_last[7]/D` (in a scratch rerun, taking the net's wires off, saving and routing in a fresh session ended with 0 violations in 11 minutes, where the same-session retry left 274; the flow does not do that yet); then a clean `make signoff` at one commit (A at about 4 hours 40 minutes; start it first); the top's sign-off, flat timing, scan and targets on the new tree; the 34 lane data nets over 80 ps after stepping B's touch-up (a split gated net by net); the top's B ECO; the hand-off views of B; the two fixes that the lane's hold record proposes (`runs/closure-lane-hold-corners.rst`); planned repeaters for the profile nets at stepping B's 80 ps (DR15).
The deviation of the strip-synchronous multihit rule from exact multihit stays open (`runs/dr1-multihit.rst`).

![Top congestion](runs/pdd_top_congestion.png)

The top's global route on the resized column with the lane-drive registers held beside their pins: no overflowing cell (`make -C flow congestion-picture`, clean build); before the lane-drive placement, 43 overflowing cells at the pin edge of profile memory 1 (`runs/top-congestion-before.png`).

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every result), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, OpenROAD with OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (the platform's libraries and memories are used in place).

## Test

`make check` runs what CI runs: the model's self-checks, `signoff` on the lock, design description, bench, placement and outline goal at the lane, on the bench, coverage, mutants, placement and goals at the top, the four-state reset simulation, both levels through global placement without timing (in `build/check`) with `signoff --early` on each, and the floorplan and scan check.
It took 20.6 minutes with 6 threads, the syntheses reused (`runs/closure-ci-time.rst`); CI runs it with 12 threads, and `.ci/run` on a clean clone of `808653a` passed in about 30 minutes beside a sign-off run.

`make -k -j2 signoff THREADS=7` builds both levels from the checkout to GDS (`make layout`) and runs `signoff` at each level in both modes, the scan shift simulation through every chain (`tests/scan`), flat timing across the hierarchy (`scripts/flat_timing.py`), the targets that `signoff` does not measure (`scripts/check_targets.py`) and the four-state run.
It also builds stepping B from stepping A's databases (`make layout-b`, after stepping A's checks) and runs the same checks on it with B's configurations and constraints (`make signoff-b`). The four-state run serves both steppings.
The lane's layout, which nothing else runs beside but the short four-state run, takes `LANE_THREADS` (twice `THREADS`); after it the lane's sign-off, scan and target checks run beside the top's layout, so that no more than 14 threads are busy.
The clean build of `5377933` took 1 hour 11 minutes from a fresh clone to the lane's routed database and 1 hour 12 minutes more to the lane's GDS and views (11:39 from a 09:16 start), and the top reached its first touch-up round about 1 hour 10 minutes later, beside the lane's sign-off and scratch trials; the clean build of `df1ec4f` took 1 hour 20 minutes from the lane's views to the top's GDS, and the top's sign-off takes about an hour, most of it in drc.
Keep scratch runs beside it small: the lane's post-route repair at 14 threads needs about 20 GB.
`make -C flow` builds single stages (`lane-cts`, `lane-route`, `lane-final`, `top-route` and so on; after routing come the post-route repair, `eco.odb`, the touch-up, `touchup.odb`, a second touch-up round, `touchup2.odb`, and a closing round, `touchup3.odb`, which keeps the layout where nothing fails; stepping B has `eco.odb`, `touchup.odb` and `touchup2.odb` in the levels' `_b` folders), and `make cases` regenerates the bench cases from the model.
`make abstract-accuracy` times the lane's views, and the top's views that `make handoff` writes, against flat timing of their own netlists and parasitics, port by port (`scripts/abstract_accuracy.py`).
