# Wollongong-PDD

Wollongong-PDD is a four-lane profile-HMM posterior decoder and domain definer for ASAP7 at 937.5 MHz.
Each lane runs local multihit Forward, Backward, posterior decoding, an optimal-accuracy fill and traceback on one protein envelope of up to 128 residues against a profile of up to 256 nodes.
The top level streams the profile to the four lanes in lockstep, defines domains from the posteriors and packs the results onto a 128-bit AXI4-Stream.

![Routed lane](runs/pdd_lane_routed.png)

The routed lane (clean build at `df1ec4f`): 13 memories in facing pairs on the west, the PE array and controllers along the port edge on the east; fill is not drawn. The routed block top of the same build is in `runs/pdd_top_routed.png` (memory file against the west lanes, lane-drive registers along both edges of the logic strip), the placed levels of the second pass in `runs/pdd_lane_placed.png` and `runs/pdd_top_placed.png`, and the new top floorplan's candidates in `runs/top-floorplan-*.png`.

The specification is `doc/plan.rst`, the ports, packets and registers are in `doc/interface.rst`, and the design review is `doc/design_review.rst`.
Run records are in `runs/`.

## Status

Stage: stepping A is being rebuilt on a new clock tree, and the design is not signed off.
The clean build at `df1ec4f` passed sign-off at the lane (and at the top everything but `levels`, on the same layout at `b2db853`), but the project's own check of the specification's 60 ps clock-net limit, added in `bf256ba`, fails that build: 167 lane and 138 top pins of the clock trees read over 60 ps at SS (37 and 57 at TT, up to 116 ps), all inputs of buffers and gates inside the trees.
Sign-off judges clock pins only at the sinks (36.6 ps at the lane, 53.2 ps at the top), and its electrical check read these pins against the 120 ps data limit.
The tree stage now splits the slow clock nets (`0827819` to `7d7f4ca`, `runs/closure-clock-nets.rst`), and the lane, laid out again in a scratch clone with the flow of `8fa718b`, gave SIGNOFF PASS (setup +2.0 ps, hold +7.4 ps at FF), and its scan shift and view accuracy passed; the clock-net check still fails there on 2 pins at up to 62.7 ps at SS, against 167 before.
The top, laid out on the new tree with the new lane's views in the same clone (flow of `8fa718b`), has setup +7.9 ps, but one hold endpoint misses by 6.0 ps at FF in sign-off and in flat timing (`cfg_nodes[0]` into `g_drive[3].u_drive.cfg_nodes[0]`), and 42 of its clock pins read over 60 ps at SS (138 before). Its sign-off gave SIGNOFF FAIL with 28 checks passed (drc, lvs, levels against the new lane's run, record, gatesim, mutants, clocks, electrical among them) and only `slack` failed; scan passed through its 20 chains.
The RTL is frozen at `b662f1b` (`runs/rtl-freeze.rst`); since then only a simulation-only assertion of the lane core changed (`b2db853`).

The planned size is 76,000 cells a lane at P = 8, three times the specification's estimate of 25,000 a lane (114,000 in all), since a PE synthesizes to about 4,500 cells; the size check allows 152,000.
The lane's core is sized from 52% of its final cell and memory areas, and the top's column from 54% of its own.

The timing views are now written without a driver on any input (`0827819`): `make abstract-accuracy` measured the clean build's views against flat timing of their own netlists and found the BUFx2 driver of the level's constraints in every check margin, up to 28.2 ps of optimistic hold at the lane and 22.7 ps at the top (`runs/abstract-accuracy.rst`). The new lane's views came within 7.7 ps of flat timing at every port and corner.
Stepping B's flow, its configurations and the project's checks on B are in place, and `make signoff` now builds and signs off both steppings; the B ECO's second lane trial routed with 809 violations left (`runs/stepping-b-eco.rst`).

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | clean build: SIGNOFF PASS (28 checks); new tree: SIGNOFF PASS (28 checks), setup +2.0 ps | clean build at `df1ec4f`; new tree: scratch layout with the flow of `8fa718b` | met on each layout, not yet at one commit with the top |
| sign-off, top | SIGNOFF PASS | clean build's layout at `b2db853`: SIGNOFF FAIL, 27 passed, `levels` failed (the lane was not signed off again at `b2db853`); new tree: slack failed (hold/func/FF and hold/shift/FF, -6.0 ps on 1 of 14,156 endpoints); the other 28 checks passed | clean build at `df1ec4f`, sign-off at `b2db853`; new tree: scratch layout with the flow of `8fa718b` | open |
| clock transition, every clock-net pin (own check at SS) | at most 60 ps | clean build: lane 167 pins over (116.5 ps), top 138 (118.4 ps); new tree: lane 2 pins (62.7 ps), top 42 (98.8 ps) | `check_targets.py` on the clean build and on the scratch layouts, `runs/closure-clock-nets.rst` | open |
| clock transition at the sinks (sign-off, TT) | at most 60 ps | clean build: lane 36.6 ps, top 53.2 ps; new lane 35.8 ps | sign-off runs above | met |
| four-state reset simulation | no unknown control output | pass | clean build at `df1ec4f` | met |
| bench, bit-exact against the model | 12 runs pass | 12 of 12 pass (15 items) at both levels | sign-off runs above | met |
| gate-level simulation of the final netlists | pass from every start | clean build: lane 24 of 24, top 24 of 24 at `b2db853`; new lane 24 of 24 | sign-off runs above | met |
| cycles a full-size envelope a lane, scaled to P = 8 | at most 27,000 | 25,763 | lane sign-off runs | met |
| coverage, lines / branches | 90% | lane 99.6% / 99.4%; top passes | sign-off runs above | met |
| mutants caught | 85% all, 70% control | lane 96.7% / 85.0%; top passes | sign-off runs above | met |
| lane cells | planned 76,000, at most 152,000 | 75,324 (buffers and ties aside) | clean build's lane sign-off | met |
| lane die area (goal `lane_outline`) | at most 62,900 um2 | 61,132 um2 | lane sign-off runs | met |
| block die area (goal `block_outline`) | at most 274,700 um2 | 267,161 um2 (610.416 x 437.670 um) | clean build's top sign-off | met |
| setup at SS, lane / top | WNS at least 0 | clean build +0.3 ps / +8.0 ps; new tree +2.0 ps / +7.9 ps | sign-off runs above, `runs/closure-clock-nets.rst` | met |
| hold at every corner, lane / top | at least 0 | clean build +8.1 ps / +5.8 ps at FF; new tree +7.4 ps / -6.0 ps at FF (1 endpoint) | sign-off runs above | open at the new top |
| flat timing of the top with every lane as gates | no violation | clean build: func SS setup +0.4 ps, hold +10.6 ps; func FF hold +5.8 ps; shift SS +10.6 ps, FF +5.8 ps; 0 unconstrained endpoints; new tree: func SS setup +2.0 ps, hold +2.0 ps, FF hold -6.0 ps (the same endpoint as sign-off's) | `scripts/flat_timing.py` | open at the new top |
| port registers near the mean arrival | within 53.3 ps | clean build lane 46.9 ps at SS, top passes; new lane 35.8 ps | sign-off runs, `check_targets.py` | met |
| data transition | at most 120 ps | clean build lane 119.0 ps at SS, top passes; new lane 119.4 ps | sign-off runs, `check_targets.py` | met |
| IR drop, lane / top | 1.0% / 1.5% | lane 0.26%; top 0.63% with the lanes' load | clean build's sign-off runs | met |
| DRC, LVS, routing | clean | clean build: clean at both levels (top 0 violations on 546 windows); new lane clean | sign-off runs above | met |
| power on the workload, lane / block | reported | 88.6 mW / 392.0 mW | clean build's sign-off runs | (figure) |
| lane utilization | 52% | clean build 52.4%, new lane 52.6% of 60,059 um2 | `check_targets.py` | met |
| top utilization (own core) | 54% | clean build 53.2%, new tree 53.4% of 20,374 um2 | `check_targets.py` | met (within a point) |
| channel between stacked lanes | at most 12 um (plan 2 um) | 2.02 um | clean build, `check_targets.py` | met |
| SLVT cells, lane / top | at most 25% | clean build 4.44% / 1.17%; new tree 3.07% / 1.12% | `check_targets.py` | met |
| hold buffers, lane / top | under 10% of cell area (aim 5%) | clean build 3.66% / 4.90%; new tree 4.04% / 5.21% | `check_targets.py` | met |
| scan shift through every chain | pass | lane 4 chains, top 20 chains pass on both the clean build and the new tree | `tests/scan` | met |
| timing views against flat timing | stated | clean build: lane up to 28.2 ps optimistic (hold, SS), top 39.3 ps; both over the 10 ps bound; new lane within 7.7 ps at every port and corner (PASS) | `make abstract-accuracy`, `runs/abstract-accuracy.rst` | open |
| stepping B at both levels | SIGNOFF PASS | not signed off: the ECO's lane trial routed with 809 violations, 90 data nets over 80 ps | `runs/stepping-b-eco.rst` | open |

Open items: the top's one hold endpoint at FF and both levels' sign-off at one commit from a clean `make signoff` (which now builds stepping B too); the last clock-net pins (2 at the lane, 42 at the top); stepping B's ECO route (wires across resized cells, a fresh session after DRT-1231, a transition aim inside 80 ps by the routing margin); the hand-off views of B; the two fixes that the lane's hold record proposes (`runs/closure-lane-hold-corners.rst`); planned repeaters for the profile nets at stepping B's 80 ps (DR15).
The deviation of the strip-synchronous multihit rule from exact multihit stays open (`runs/dr1-multihit.rst`).

![Top congestion](runs/pdd_top_congestion.png)

The top's global route on the resized column with the lane-drive registers held beside their pins: no overflowing cell (`make -C flow congestion-picture`, clean build); before the lane-drive placement, 43 overflowing cells at the pin edge of profile memory 1 (`runs/top-congestion-before.png`).

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every result), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, OpenROAD with OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (the platform's libraries and memories are used in place).

## Test

`make check` runs what CI runs: the model's self-checks, `signoff` on the lock, design description, bench, placement and outline goal at the lane, on the bench, coverage, mutants, placement and goals at the top, the four-state reset simulation, both levels through global placement without timing (in `build/check`) with `signoff --early` on each, and the floorplan and scan check.
It took 20.6 minutes with 6 threads, the syntheses reused (`runs/closure-ci-time.rst`); CI runs it with 12 threads, and `.ci/run` on a clean clone of `808653a` passed in about 30 minutes beside a sign-off run.

`make -k -j2 signoff THREADS=7` builds both levels from the checkout to GDS (`make layout`) and runs `signoff` at each level in both modes, the scan shift simulation through every chain (`tests/scan`), flat timing across the hierarchy (`scripts/flat_timing.py`), the targets that `signoff` does not measure (`scripts/check_targets.py`) and the four-state run.
It also builds stepping B from stepping A's databases (`make layout-b`, beside the top's checks) and runs the same checks on it with B's configurations and constraints (`make signoff-b`). The four-state run serves both steppings.
The lane's layout, which nothing else runs beside but the short four-state run, takes `LANE_THREADS` (twice `THREADS`); after it the lane's sign-off, scan and target checks run beside the top's layout, so that no more than 14 threads are busy.
The clean build at `df1ec4f` took about 1 hour 10 minutes from a clean checkout to the lane's routed database, 50 minutes more to the lane's GDS (its post-route repair run again after the machine's memory limit stopped it) and 1 hour 20 minutes from there to the top's GDS; the top's sign-off takes about an hour, most of it in drc.
Keep scratch runs beside it small: the lane's post-route repair at 14 threads needs about 20 GB.
`make -C flow` builds single stages (`lane-cts`, `lane-route`, `lane-final`, `top-route` and so on; after routing come the post-route repair, `eco.odb`, the touch-up, `touchup.odb`, and a second touch-up round, `touchup2.odb`), and `make cases` regenerates the bench cases from the model.
`make abstract-accuracy` times the lane's views, and the top's views that `make handoff` writes, against flat timing of their own netlists and parasitics, port by port (`scripts/abstract_accuracy.py`).
