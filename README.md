# Wollongong-PDD

Wollongong-PDD is a four-lane profile-HMM posterior decoder and domain definer for ASAP7 at 937.5 MHz.
Each lane runs local multihit Forward, Backward, posterior decoding, an optimal-accuracy fill and traceback on one protein envelope of up to 128 residues against a profile of up to 256 nodes.
The top level streams the profile to the four lanes in lockstep, defines domains from the posteriors and packs the results onto a 128-bit AXI4-Stream.

![Routed lane](runs/pdd_lane_routed.png)

The routed lane (clean build of `f2b30de`, present RTL): 13 memories in facing pairs on the west, the PE array and controllers along the port edge on the east; fill is not drawn. The routed block top in `runs/pdd_top_routed.png` is that of the build of `ba8be2d` (`make -C flow routed-pictures`' own steps, run by hand on that build) (memory file against the west lanes, lane-drive registers along both edges of the logic strip), the placed levels of the second pass are in `runs/pdd_lane_placed.png` and `runs/pdd_top_placed.png`, and the new top floorplan's candidates in `runs/top-floorplan-*.png`.

The specification is `doc/plan.rst`, the ports, packets and registers are in `doc/interface.rst`, and the design review is `doc/design_review.rst`.
Run records are in `runs/`.

## Status

Stage: the RTL changed after the last layouts (`runs/rtl-freeze.rst`, changes after the freeze). The lane's traceback now keeps its alignment entries in the edge memory, so the four lanes' walks run side by side, and it crosses a pointer word a cycle along a D run (`6005802`, `runs/traceback-walks.rst`); the port handshakes are cleared from the reset synchronizer's output, so no port takes a beat once the reset has reached the logic (`1adb6e3`, `runs/reset-port-entry.rst`); `flag_margin` resets to 8 (`b16c62b`, `runs/multihit-flag-margin.rst`). CI now judges the top's constraints against lane views from its own placed lane (`1fde659`, `runs/ci-top-constraints.rst`). On the present RTL the bench, coverage, mutants and goals pass at both levels and the four-state run passes, and the bench's throughput figure, now the worst batch period over workloads with long walks, is 25,763 cycles. No layout of the present RTL has been signed off, so the design is not signed off: every layout figure in the table below that names an earlier commit is of the RTL before these changes, and is kept as the record of what the flow reached there.

- Clean build of the present RTL (`runs/signoff-clean-build.rst`, its last five sections): `f2b30de` leaves ungated every register whose enable is an input port (518 in the lane), which took the lane from -70.4 to -1.8 ps at the tree, and `f3cbe00` gives a slow driver at its family's largest drive the next faster threshold flavor. The clean build of `f2b30de`, resumed at `80ad184` from the lane's first touch-up round (no flow input before it differs), signs off the lane OPEN: 27 checks passed with `lock`, setup +3.1 ps at SS, hold +6.3 ps at FF and `electrical`, and `rtl` stays open on a `tool:` row. Its random runs read 16 differences, all in cycle 1, on PE 0's last emission stage, whose next state the check's own proof finds equal to the RTL's; the netlist cone of those registers is the same at `c672eb1`, where the check passes, and the project's own lockstep check (`make rtlsim`, `runs/rtl-check-random-runs.rst`) finds no difference from a common start. Stepping B of the lane on that layout signs off OPEN the same way (28 passed, `frozen` among them, setup +3.4 ps, hold +8.0 ps), once `0c1517b` times the whole design before the repair reads its setup figures: without it, the second threshold swap read -653.5 ps where no path failed and stopped, and the stages from that swap on were run by hand at `0c1517b`. The top of that build reached global route (+6.5 ps, hold +7.6 ps, no overflow); its post-route repair was stopped after 53 detailed-route passes with 1 violation left. `0422c4d` stops that route at 50 passes and routes the nets at the violations left in a fresh session: on that build's top it left 0 violations (setup -16.7 ps, hold +8.4 ps), and the first touch-up round read -10.1 ps and hold -20.9 ps before the machine was replaced. The clean build of `0422c4d` from a fresh clone gave the same lane figures stage by stage; its lane sign-off read SIGNOFF PASS (28 passed), with `rtl` passing on the check's second reading of the RTL, while the check alone on the same databases failed on its first reading, so the `tool:` row stays (`runs/rtl-check-random-runs.rst`); scan, targets, `make rtlsim` and the four-state run passed. Its top and the lane's stepping B were still in their layouts at this writing (the top in its detailed route with 1 violation after 38 passes at 03:32, global route +6.5 ps and hold +7.6 ps as before; stepping B in its ECO), and they were stopped there to land these records. So the top has no sign-off of the present RTL.

The planned size is 76,000 cells a lane at P = 8, three times the specification's estimate of 25,000 a lane (114,000 in all), since a PE synthesizes to about 4,500 cells; the size check allows 152,000.
The lane's core is sized from 52% of its final cell and memory areas, and the top's column from 54% of its own.
The timing views are written without a driver on any input; the lane's views of `8fa718b` came within 7.7 ps of flat timing at every port and corner (`runs/abstract-accuracy.rst`).

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | present RTL: SIGNOFF PASS, 28 passed, in the clean build's own `make signoff` of `0422c4d`, where `rtl` took its second reading of the RTL; the same check alone on the same databases failed on its first reading, under its `tool:` row (16 random-run differences, all in cycle 1, on PE 0's last emission stage; `make rtlsim` stands in and passes), and `signoff lock` passed in the checkout; at `80ad184`: SIGNOFF OPEN, 27 passed (`lock` among them), `rtl` open on the same row; before `f3cbe00`, `electrical` failed on one pin (121.1 ps); earlier RTL: SIGNOFF PASS (28 checks) | clean build of `0422c4d` (`make signoff` in the clone; `--only rtl` in the checkout); clean build of `f2b30de` resumed at `80ad184` (`--record` run in the checkout); before: clean build of `f2b30de`; earlier: clean builds of `4eb2bd0` and `c672eb1` | passed once; open (tool row), since `rtl` fails when run alone |
| sign-off, top | SIGNOFF PASS | earlier RTL: `ba8be2d`: SIGNOFF FAIL, 28 passed, failed `electrical` (20 pins up to 157.5 ps); on the same routed top with the touch-up of `959e43f` (scratch): every check through `lvs` passed, `electrical` and `slack` among them, `drc` still running when this was written | build of `ba8be2d` (lane from the clean build of `4eb2bd0`); `959e43f` on its post-route database | open |
| clock transition, every clock-net pin (own check at SS) | at most 60 ps | present RTL: lane 0 of 15,171 over (worst 55.5 ps, clean build of `f2b30de`); earlier RTL: top 0 of 7,603 over (worst 59.1 ps at `ba8be2d`, 59.4 ps with the touch-up of `959e43f`); before: lane 167, top 138 (`df1ec4f`) | clean build of `4eb2bd0` and build of `ba8be2d`, `check_targets.py` | met at the lane; top open for the present RTL |
| clock transition at the sinks (sign-off, TT) | at most 60 ps | earlier RTL: lane 32.1 ps | clean build of `4eb2bd0` | met at the lane there; open for the present RTL |
| four-state reset simulation | no unknown control output; port controls low from the reset's third edge | pass | `tests/fourstate` at `3d31973` (present RTL) and in the CI run of `1fde659` | met |
| bench, bit-exact against the model | 12 runs pass | 12 of 12 pass (15 items) at the lane and at the top, RTL | CI run of `1fde659` (`make check`, 6 threads) | met on RTL; netlists open |
| gate-level simulation of the final netlists | pass from every start | present RTL: lane 24 of 24; earlier RTL: top 24 of 24 | clean build of `0422c4d` and of `f2b30de` resumed at `80ad184` (lane sign-off); top sign-off of `ba8be2d` and of `959e43f` (scratch) | met at the lane; open at the top |
| cycles a full-size envelope a lane, scaled to P = 8 | at most 27,000 | 25,763, the worst batch period over three workloads (short walks; cheap deletions against random residues; delete runs of 4,064 D steps a walk); 44,465 on the RTL of `640f09a` | bench `workload` at `3d31973`, CI run of `1fde659` (`goals`) | met |
| coverage, lines / branches | 90% | lane 99.3% / 99.0%; top 98.6% / 98.0% | `signoff --only coverage` at `7f665a5` (lane) and in the CI run of `1fde659` (top) | met |
| mutants caught | 85% all, 70% control | lane 96.7% / 90.0%; top 90.0% / 90.0% | the same runs | met |
| lane cells | planned 76,000, at most 152,000 | present RTL: 85,064 synthesized, 78,211 of them logic (sign-off `size`); earlier RTL: 75,324 (buffers and ties aside) | clean build of `f2b30de`; clean build of `4eb2bd0` | met |
| lane die area (goal `lane_outline`) | at most 62,900 um2 | present RTL: 62,107.5 um2 (284.688 x 218.160 um; `goals` passed); earlier RTL: 61,132 um2 | clean build of `f2b30de`; clean build of `4eb2bd0` | met |
| block die area (goal `block_outline`) | at most 274,700 um2 | earlier RTL: 267,160 um2 (610.416 x 437.670 um) | top sign-off of `ba8be2d` (`goals`) | met there; open for the present RTL |
| setup at SS, lane / top | WNS at least 0 | present RTL: lane +3.1 ps (sign-off); top +6.5 ps at global route (clean build of `0422c4d` and build of `80ad184`), -10.1 ps after the first touch-up round at `0422c4d` on the build of `80ad184` (scratch, ended with the machine); earlier RTL: top +3.7 ps at `ba8be2d` (sign-off, lane views), +12.6 ps with the touch-up of `959e43f` | clean build of `0422c4d` and of `f2b30de` resumed at `80ad184`; top sign-off runs of the earlier RTL | met at the lane; open at the top |
| hold at every corner, lane / top | at least 0 | present RTL: lane +6.3 ps at FF (sign-off); top +7.6 ps at global route, -20.9 ps after the first touch-up round at `0422c4d` (scratch, above); earlier RTL: top +7.9 ps at FF (sign-off `record`, `ba8be2d`), +8.3 ps flat with the touch-up of `959e43f` | clean build of `0422c4d` and of `f2b30de` resumed at `80ad184`; top sign-off and flat runs of the earlier RTL | met at the lane; open at the top |
| flat timing of the top with every lane as gates | no violation | earlier RTL: `ba8be2d`: func SS setup -7.7 ps (2 endpoints, lane 1 scan inputs), the other three sessions pass; touch-up of `959e43f`: func SS setup -0.4 ps (1 endpoint), the others pass | `flat_timing.py` on both | open |
| port registers near the mean arrival | within 53.3 ps | present RTL: lane 30.8 ps at SS, 19.8 ps at FF (`check_targets.py`); earlier RTL: lane 41.3 ps at SS | clean build of `f2b30de`; clean build of `4eb2bd0` | met at the lane |
| data transition | at most 120 ps | present RTL: lane within the limit (sign-off `electrical` passed; the first touch-up round took `_091428_/Y` from 121.1 to 99.0 ps); earlier RTL: top 157.5 ps at `ba8be2d` (20 pins over), 117.2 ps with the touch-up of `959e43f` | clean build of `f2b30de` resumed at `80ad184`; top: `check_targets.py` and sign-off's electrical check | met at the lane; open at the top |
| IR drop, lane / top | 1.0% / 1.5% | present RTL: lane 0.22% (clean build of `f2b30de`); earlier RTL: lane 0.28% (clean build of `4eb2bd0`); top: sign-off's `ir` check passed at `ba8be2d` (figure not copied), 0.63% at `df1ec4f` | sign-off runs | met there; open for the present RTL |
| DRC, LVS, routing | clean | present RTL: lane clean (0 DRC markers outside the stock rules on 128 of 638 windows, `lvs` and `routing` passed, clean build of `f2b30de`); earlier RTL: lane clean (0 DRC, 0 router violations); top `drc` (546 windows), `lvs` and `routing` passed at `ba8be2d` | clean build of `4eb2bd0`; top sign-off of `ba8be2d` | met there; open for the present RTL |
| power on the workload, lane / block | reported | present RTL: lane 89.7 mW (clean build of `f2b30de`); earlier RTL: lane 89.1 mW (clean build of `4eb2bd0`); block 394.5 mW at `ba8be2d` | sign-off runs (`record`) | (figure); open for the present RTL |
| lane utilization | 52% | present RTL: 52.4% of 61,026 um2; earlier RTL: 52.6% of 60,059 um2 | clean build of `f2b30de` (`check_targets.py`); clean build of `4eb2bd0` | met at the lane |
| top utilization (own core) | 54% | earlier RTL: 53.4% of 20,374 um2 | `check_targets.py`, build of `ba8be2d` | met (within a point) there; open for the present RTL |
| channel between stacked lanes | at most 12 um (plan 2 um) | earlier RTL: 2.02 um | `check_targets.py` at `8fa718b` | met there; open for the present RTL |
| SLVT cells, lane / top | at most 25% | present RTL: lane 3.63% (clean build of `f2b30de`); earlier RTL: lane 2.59% (clean build of `4eb2bd0`); top 1.16% at `ba8be2d` | `check_targets.py` | met there; open for the present RTL |
| hold buffers, lane / top | under 10% of cell area (aim 5%) | present RTL: lane 3.57% (clean build of `f2b30de`); earlier RTL: lane 4.24% (clean build of `4eb2bd0`); top 4.62% at `ba8be2d` | `check_targets.py` | met there; open for the present RTL |
| scan shift through every chain | pass | present RTL: lane 4 chains pass (clean build of `f2b30de`); earlier RTL: lane 4 chains pass (clean build of `4eb2bd0`); top 20 chains pass at `ba8be2d` and with the touch-up of `959e43f` | `tests/scan` | met there; open for the present RTL |
| timing views against flat timing | stated | earlier RTL: lane of `8fa718b` within 7.7 ps at every port and corner; into lane 1's scan inputs from the top, the views read 11.4 ps (`ba8be2d`) and 13.0 ps (`959e43f`) more slack than flat timing | `make abstract-accuracy`; flat and sign-off reports | stated there; open for the present RTL |
| stepping B at both levels | SIGNOFF PASS | present RTL: lane SIGNOFF OPEN, 28 passed (`frozen`, `electrical`, `slack` among them), `rtl` open on its `tool:` row; setup +3.4 ps, hold +8.0 ps at FF, 0 data pins over 80 ps in the flow's timing, scan and targets pass (0.01% of stepping A's cells moved); top not built | lane: B of the clean build resumed at `80ad184`, its stages from the second threshold swap run by hand at `0c1517b` (`--record` run in the checkout) | lane open (tool row); top open |

Open items: the `rtl` check's random runs at the lane, on a `tool:` row with `make rtlsim` standing in (its start states other than all zero are not covered); the top of the present RTL past global route (post-route repair, touch-up, sign-off, scan, flat timing, targets) and its `runs/signoff.csv` row; stepping B of the lane by one make command at a commit that carries `0c1517b` (its stages after the second threshold swap ran by hand), and the top's stepping B; a clean `make signoff` of one commit that carries all of these; then `make handoff` and the views' accuracy again. The top's post-route repair's last router violation (an M3 spacing in dense logic on profile memory 0's write data) is routed in a fresh session since `0422c4d`; why the router's tile passes stalled on it is not read. The -1,154 ps endpoint that every top touch-up round read on estimates did not come at the start of the one round run since `0c1517b` (one round, not a proof). Carried over from the earlier RTL, where they were open: the views' scalar check arcs, the cause of their 11 to 13 ps error on lane 1's scan inputs; the session-estimate artefact of -1,154 ps that every top touch-up round reads (endpoint not read); DRT-1231 (the cause in the router is not traced); the top's B ECO (hold after its repair read -32.8 ps on estimates, not traced); the two fixes that the lane's hold record proposes (`runs/closure-lane-hold-corners.rst`); planned repeaters for the profile nets at stepping B's 80 ps (DR15). The traceback's D run that reaches the last node and its D run that ends at a strip's last row are reached only by the traceback's own bench, not by the block's bench (coverage lists them).
The deviation of the strip-synchronous multihit rule from exact multihit stays open (`runs/dr1-multihit.rst`).

![Top congestion](runs/pdd_top_congestion.png)

The top's global route on the resized column with the lane-drive registers held beside their pins: no overflowing cell (`make -C flow congestion-picture`, clean build); before the lane-drive placement, 43 overflowing cells at the pin edge of profile memory 1 (`runs/top-congestion-before.png`).

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every result), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, OpenROAD with OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (the platform's libraries and memories are used in place).

## Test

`make check` runs what CI runs: the model's self-checks, the traceback engine's own bench (`tests/traceback`, which holds every walk to the specification's 6,000 cycles), `signoff` on the lock, design description, bench, placement and outline goal at the lane, on the bench, coverage, mutants, placement and goals at the top, the four-state reset simulation, both levels through global placement without timing (in `build/check`), each held to its constraints, with `signoff --early` on each placed level, and the floorplan and scan check.
The flow's check and the early sign-off judge the top's constraints against timing views of the lane that CI writes from its own placed lane (`make lane-views`), which carry the lane's arcs without measured margins.
It took 20.6 minutes with 6 threads, the syntheses reused (`runs/closure-ci-time.rst`), before the lane's views and the top's early run on its placement added a little over a minute at 4 threads (`runs/ci-top-constraints.rst`); CI runs it with 12 threads, and `.ci/run` on a clean clone of `808653a` passed in about 30 minutes beside a sign-off run.

`make -k -j2 signoff THREADS=7` builds both levels from the checkout to GDS (`make layout`) and runs `signoff` at each level in both modes, the scan shift simulation through every chain (`tests/scan`), flat timing across the hierarchy (`scripts/flat_timing.py`), the targets that `signoff` does not measure (`scripts/check_targets.py`), the lane's lockstep run against its RTL (`make rtlsim`) and the four-state run.
It also builds stepping B from stepping A's databases (`make layout-b`, after stepping A's checks) and runs the same checks on it with B's configurations and constraints (`make signoff-b`). The four-state run serves both steppings.
The lane's layout, which nothing else runs beside but the short four-state run, takes `LANE_THREADS` (twice `THREADS`); after it the lane's sign-off, scan and target checks run beside the top's layout, so that no more than 14 threads are busy.
The clean build of `5377933` took 1 hour 11 minutes from a fresh clone to the lane's routed database and 1 hour 12 minutes more to the lane's GDS and views (11:39 from a 09:16 start), and the top reached its first touch-up round about 1 hour 10 minutes later, beside the lane's sign-off and scratch trials; the clean build of `df1ec4f` took 1 hour 20 minutes from the lane's views to the top's GDS, and the top's sign-off takes about an hour, most of it in drc.
Keep scratch runs beside it small: the lane's post-route repair at 14 threads needs about 20 GB.
`make -C flow` builds single stages (`lane-cts`, `lane-route`, `lane-final`, `top-route` and so on; after routing come the post-route repair, `eco.odb`, the touch-up, `touchup.odb`, a second touch-up round, `touchup2.odb`, and a closing round, `touchup3.odb`, which keeps the layout where nothing fails; stepping B has `eco.odb`, `touchup.odb`, `touchup2.odb`, then threshold swaps on the routed wires with touch-up rounds between them where anything still fails, `swap.odb`, `touchup3.odb`, `swap2.odb`, `touchup4.odb` and `swap3.odb`, in the levels' `_b` folders), and `make cases` regenerates the bench cases from the model.
`make rtlsim` (and `make rtlsim-b` for stepping B) simulates the lane's final netlist and its RTL in lockstep from an all-zero start over random and traffic seeds, comparing every output but `scan_out` and the PEs' emission stages and the registers that sign-off's proof leaves undecided (`tests/rtlsim`); it stands in for the `tool:` row of sign-off's `rtl` random runs and takes about 7 minutes at 4 threads.
`make abstract-accuracy` times the lane's views, and the top's views that `make handoff` writes, against flat timing of their own netlists and parasitics, port by port (`scripts/abstract_accuracy.py`).
