# Wollongong-PDD

Wollongong-PDD is a four-lane profile-HMM posterior decoder and domain definer for ASAP7 at 937.5 MHz.
Each lane runs local multihit Forward, Backward, posterior decoding, an optimal-accuracy fill and traceback on one protein envelope of up to 128 residues against a profile of up to 256 nodes.
The top level streams the profile to the four lanes in lockstep, defines domains from the posteriors and packs the results onto a 128-bit AXI4-Stream.

![Routed lane](runs/pdd_lane_routed.png)

The routed lane (clean build at `df1ec4f`): 13 memories in facing pairs on the west, the PE array and controllers along the port edge on the east; fill is not drawn. The routed block top of the same build is in `runs/pdd_top_routed.png` (memory file against the west lanes, lane-drive registers along both edges of the logic strip), the placed levels of the second pass in `runs/pdd_lane_placed.png` and `runs/pdd_top_placed.png`, and the new top floorplan's candidates in `runs/top-floorplan-*.png`.

The specification is `doc/plan.rst`, the ports, packets and registers are in `doc/interface.rst`, and the design review is `doc/design_review.rst`.
Run records are in `runs/`.

## Status

Stage: stepping A built from a clean checkout and signed off at the lane, the top's sign-off on that build as below; stepping B's ECO flow written and not yet routed.
The RTL is frozen at `b662f1b` (`runs/rtl-freeze.rst`); since then only a simulation-only assertion of the lane core changed (`b2db853`).

The planned size is 76,000 cells a lane at P = 8, three times the specification's estimate of 25,000 a lane (114,000 in all), since a PE synthesizes to about 4,500 cells; the size check allows 152,000.
The lane's core is sized from 52% of its final cell and memory areas, and the top's column from 54% of its own.

The clean build (`make -k -j2 signoff` on a clean clone of `df1ec4f`, `runs/signoff-clean-build.rst`) gave SIGNOFF PASS for the lane with its scan, target and four-state checks, and for the top flat timing in both modes at SS and FF, scan shift through all 20 chains and every target.
Its top sign-off failed on three items: the pending transition row, which no pin failed any more once the touch-up split the nets that sizing cannot reach, the gate-level simulation from one random seed, where a lane assertion fired inside the reset on random start values, and `record`, since `runs/signoff.csv` held the third pass's top.
The row was removed and the assertion waits for a reset (`de5ff91`, `b2db853`); the top's sign-off was then run again on the same build at `b2db853` with `--record`:
SIGNOFF FAIL with 27 checks passed (gatesim 24 of 24, drc 0, lvs, electrical, slack, clocks, mutants and the rest) and one failed: `levels`, since the lane's PASS run predates the assertion change and the lane was not signed off again at `b2db853`. Its figures renewed the top's rows of `runs/signoff.csv`. The design is not signed off at one commit yet.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (28 checks) | clean build at `df1ec4f` | met |
| sign-off, top | SIGNOFF PASS | at `df1ec4f`: SIGNOFF FAIL, 26 passed, failed gatesim (seed 1), electrical (stale pending row) and record; at `b2db853` on the same layout: SIGNOFF FAIL, 27 passed, failed `levels` (the lane's run predates the assertion change) | layout of the clean build at `df1ec4f`, sign-off at `b2db853` | open |
| four-state reset simulation | no unknown control output | pass | clean build at `df1ec4f` | met |
| bench, bit-exact against the model | 12 runs pass | 12 of 12 pass (15 items) at both levels | sign-off runs above | met |
| gate-level simulation of the final netlists | pass from every start | lane 24 of 24; top 24 of 24 at `b2db853` (12 failed from seed 1 at `df1ec4f`) | sign-off runs above | met |
| cycles a full-size envelope a lane, scaled to P = 8 | at most 27,000 | 25,763 | lane sign-off run above | met |
| coverage, lines / branches | 90% | lane 99.6% / 99.4%; top passes | sign-off runs above | met |
| mutants caught | 85% all, 70% control | lane 96.7% / 85.0%; top passes | sign-off runs above | met |
| lane cells | planned 76,000, at most 152,000 | 75,324 (buffers and ties aside) | lane sign-off run above | met |
| lane die area (goal `lane_outline`) | at most 62,900 um2 | 61,132 um2 | lane sign-off run above | met |
| block die area (goal `block_outline`) | at most 274,700 um2 | 267,161 um2 (610.416 x 437.670 um) | top sign-off run above | met |
| setup at SS, lane / top | WNS at least 0 | +0.3 ps / +8.0 ps | sign-off runs above | met |
| hold at every corner, lane / top | at least 0 | +8.1 ps at FF / +5.8 ps at FF | sign-off runs above | met |
| flat timing of the top with every lane as gates | no violation | func SS setup +0.4 ps, hold +10.6 ps; func FF hold +5.8 ps; shift SS hold +10.6 ps; shift FF hold +5.8 ps; 0 unconstrained endpoints | clean build at `df1ec4f`, `scripts/flat_timing.py` | met |
| clock transition | at most 60 ps | lane 36.6 ps at TT; top passes | sign-off runs above | met |
| port registers near the mean arrival | within 53.3 ps | lane 46.9 ps at SS; top passes | sign-off runs above | met |
| data transition | at most 120 ps | lane 119.0 ps at SS; top passes every pin | sign-off runs above | met |
| IR drop, lane / top | 1.0% / 1.5% | lane 0.26%; top 0.63% with the lanes' load | sign-off runs above | met |
| lane DRC, LVS, routing | clean | clean | lane sign-off run above | met |
| top DRC, LVS, routing | clean | 0 violations (546 windows drawn); LVS and routing clean | top sign-off runs above | met |
| power on the workload, lane / block | reported | 88.6 mW / 392.0 mW | sign-off runs above | (figure) |
| lane utilization | 52% | 52.4% of 60,059 um2 | clean build, `check_targets.py` | met |
| top utilization (own core) | 54% | 53.2% of 20,374 um2 | clean build, `check_targets.py` | met (within a point) |
| channel between stacked lanes | at most 12 um (plan 2 um) | 2.02 um | clean build, `check_targets.py` | met |
| SLVT cells, lane / top | at most 25% | 4.44% / 1.17% | clean build, `check_targets.py` | met |
| hold buffers, lane / top | under 10% of cell area (aim 5%) | 3.66% / 4.90% | clean build, `check_targets.py` | met |
| scan shift through every chain | pass | lane 4 chains of 2,581 to 2,582 pass; top 20 chains of 1,321 to 2,582 pass | clean build, `tests/scan` | met |
| top global routing | no overflow | 0, 21 s | clean build | met |
| stepping B at both levels | SIGNOFF PASS | not built: the ECO's detailed route stopped on DRT-1231 in its trial on the lane | trial of the ECO on the lane's A database, `runs/stepping-b-eco.rst` | open |

Open items: stepping B (the ECO's detailed route, the B sign-off runs and the hand-off views of B), the two fixes that the lane's hold record proposes (both corners from the tree stage on, memory clocks ahead of the balancing chain, `runs/closure-lane-hold-corners.rst`), the difference between the tree stage's clock estimate and the routed clock at the top (74 ps, taken up by the delay chain, `runs/closure-top-lane-drive.rst`), planned repeaters for the profile nets at stepping B's 80 ps (DR15), the lane's sign-off again at `b2db853`, and a clean `make signoff` at one commit.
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
`make -C flow` builds single stages (`lane-cts`, `lane-route`, `lane-final`, `top-route` and so on; after routing come the post-route repair, `eco.odb`, the touch-up, `touchup.odb`, and at the top a second touch-up round, `touchup2.odb`), and `make cases` regenerates the bench cases from the model.
