# Wollongong-PDD

Wollongong-PDD is a four-lane profile-HMM posterior decoder and domain definer for ASAP7 at 937.5 MHz.
Each lane runs local multihit Forward, Backward, posterior decoding, an optimal-accuracy fill and traceback on one protein envelope of up to 128 residues against a profile of up to 256 nodes.
The top level streams the profile to the four lanes in lockstep, defines domains from the posteriors and packs the results onto a 128-bit AXI4-Stream.

![Routed lane](runs/pdd_lane_routed.png)

The routed lane of the present RTL (clean build of `5b2b1c8`): 13 memories in facing pairs on the west, the PE array and controllers along the port edge on the east; fill is not drawn.
`runs/pdd_top_routed.png` is the last routed top, that of `ba8be2d` on the RTL before the four mends below.

The specification is `doc/plan.rst`, the ports, packets and registers are in `doc/interface.rst`, and the design review is `doc/design_review.rst`.
Run records are in `runs/`.

## Status

The design is not signed off.
The present RTL carries four mends made after the last top layout: the multihit flag counts a difference of the exact and used begin scores either way, at or over its margin (`5b2b1c8`, `runs/multihit-flag-junction.rst`), `flag_margin` resets to 8 (`b16c62b`, `runs/multihit-flag-margin.rst`), the port handshakes are cleared from the reset synchronizer's output (`1adb6e3`, `runs/reset-port-entry.rst`), and the four lanes' traceback walks run side by side (`6005802`, `runs/traceback-walks.rst`).
On it `make check` passes (CHECK PASS at `4108df1`, 3 threads, in a fresh clone: the bench, coverage, mutants and goals at both levels, the four-state run and the traceback's own bench), and the worst batch period is 25,763 cycles a lane.
The multihit flag does not flag every tandem repeat whose records the strip-synchronous rule changes: with the junction near a strip boundary, 606 of 55,765 such envelopes stay unflagged, 164 of them with a domain lost (`model/flag_junction.py`, seed 1; its two bars fail, open items below).

The last finished layout of each level and stepping:

| Level, stepping | Last finished layout | RTL | Sign-off |
|---|---|---|---|
| lane, A | clean build of `5b2b1c8` (`make -k -j2 signoff` in a fresh clone, brought to `a062e50` during its placement with no change to what its stages read) | present | SIGNOFF OPEN, 27 passed, `rtl` open on its `tool:` row; scan and targets pass; its lockstep check did not finish |
| lane, B | build of `f2b30de` resumed at `80ad184`, its stages from the second threshold swap on run by hand at `0c1517b` | before the flag's two-sided rule | SIGNOFF OPEN, 28 passed, `rtl` open on its `tool:` row |
| top, A | build of `ba8be2d` | before the four mends | SIGNOFF FAIL, 28 passed, `electrical` failed on 20 pins |
| top, B | none finished | | |

The clean build of `5b2b1c8` was stopped at the landing of this commit with its top in detailed routing (placed +1.4 ps; global route -25.2 ps setup, -17.1 ps hold, no overflow), the lane's scan shift and targets passed, its lockstep run (`make rtlsim`) running and stepping B not started (`runs/signoff-clean-build.rst`, its last section). No figure of that unfinished top is counted as met below. Its flow is that of the present commit but for `c00f12f`, which the touch-up gained after the build had passed it.

The planned size is 76,000 cells a lane at P = 8, three times the specification's estimate of 25,000 a lane (114,000 in all), since a PE synthesizes to about 4,500 cells; the size check allows 152,000.
The lane's core is sized from 52% of its final cell and memory areas, and the top's column from 54% of its own.

In the table, a figure of the present RTL names its build; a figure of the RTL before the flag's two-sided rule says so, and the top has no finished layout of the present RTL, so its rows give the figures of `ba8be2d` on the earlier RTL, marked so, and stay open.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; `rtl` open on its `tool:` row (6 of 7 items). `make rtlsim` stands in and passed on the RTL before the flag's two-sided rule; it has not run on this lane. On the lane of `0422c4d` one full run took the check's second reading of the RTL and passed, and the check alone failed | clean build of `5b2b1c8` (`make signoff`); clean build of `1554d54` (`make rtlsim`); clean build of `0422c4d` | open (tool row) |
| sign-off, top | SIGNOFF PASS | no finished layout of the present RTL; earlier RTL: SIGNOFF FAIL, 28 passed, `electrical` failed on 20 pins up to 157.5 ps | build of `ba8be2d` | open |
| clock transition, every clock-net pin (own check at SS) | at most 60 ps | lane 0 of 15,211 over (worst 56.3 ps; clean build of `5b2b1c8`, `check_targets.py`); top: RTL before the flag's two-sided rule and flow of `2808442`, after its post-route repair (unfinished layout), 6 of 7,673 over, worst the lanes' feed buffers' inputs at up to 62.2 ps (`clkbuf_feed_1/A`), the tree's root input 31.0 ps; earlier RTL 0 of 7,603 over (worst 59.1 ps) | clean build of `5b2b1c8` (lane); clean build of `1554d54` at `2808442` (top, `check_targets.py --odb eco.odb --spef eco_after.spef`); build of `ba8be2d` | met at the lane; open at the top |
| clock transition at the sinks (sign-off, TT) | at most 60 ps | lane: sign-off `electrical` passed (figure `clock_slew_ps` 47.8 ps) | clean build of `5b2b1c8` | met at the lane; open at the top |
| four-state reset simulation | no unknown control output; port controls low from the reset's third edge | pass | `tests/fourstate` in the clean build of `5b2b1c8` and in `make check` at `4108df1` | met |
| bench, bit-exact against the model | 12 runs pass | 12 of 12 pass (15 items) at the lane and at the top, RTL | lane sign-off of the clean build of `5b2b1c8`; `make check` at `4108df1` (3 threads) | met on RTL; netlists open |
| multihit flag on tandem repeats whose records the strip-synchronous rule changes | every one flagged | junction inside one strip: none unflagged of 1,641, 1,662 and 1,596 (seeds 1 to 3); first copy's end near a strip boundary: 606 of 55,765 unflagged, 164 of them with a domain lost | `model/flag_margin.py` and `model/flag_junction.py` at `5b2b1c8` | open |
| gate-level simulation of the final netlists | pass from every start | lane 24 of 24; top: earlier RTL 24 of 24 | clean build of `5b2b1c8` (sign-off `gatesim`); build of `ba8be2d` | met at the lane; open at the top |
| cycles a full-size envelope a lane, scaled to P = 8 | at most 27,000 | 25,763, the worst batch period over three workloads (short walks; cheap deletions against random residues; delete runs of 4,064 D steps a walk); 44,465 on the RTL of `640f09a` | bench `workload` at `3d31973`, CI run of `1fde659` (`goals`) | met |
| coverage, lines / branches | 90% | lane 99.3% / 99.0%; top 98.6% / 98.0% | lane sign-off of the clean build of `5b2b1c8`; top in the CI run of `1fde659` | met |
| mutants caught | 85% all, 70% control | lane 96.7% / 90.0%; top 90.0% / 90.0% | the same runs; both pass in `make check` at `4108df1` | met |
| lane cells | planned 76,000, at most 152,000 | 85,729 synthesized, 78,863 of them logic (sign-off `size`) | clean build of `5b2b1c8` | met |
| lane die area (goal `lane_outline`) | at most 62,900 um2 | 62,308.5 um2 (284.904 x 218.700 um; `goals` passed) | clean build of `5b2b1c8` | met |
| block die area (goal `block_outline`) | at most 274,700 um2 | earlier RTL: 267,160 um2 (610.416 x 437.670 um) | top sign-off of `ba8be2d` (`goals`) | open (no finished layout) |
| setup at SS, lane / top | WNS at least 0 | lane +1.4 ps (sign-off); top: no finished layout of the present RTL (unfinished: -25.2 ps at global route) | clean build of `5b2b1c8` | met at the lane; open at the top |
| hold at every corner, lane / top | at least 0 | lane +7.5 ps at FF (sign-off); top: no finished layout of the present RTL (unfinished: -17.1 ps at global route) | clean build of `5b2b1c8` | met at the lane; open at the top |
| flat timing of the top with every lane as gates | no violation | no finished top of the present RTL; earlier RTL: func SS setup -7.7 ps (2 endpoints, lane 1 scan inputs), the other three sessions pass | `flat_timing.py` on the build of `ba8be2d` | open |
| port registers near the mean arrival | within 53.3 ps | lane 33.0 ps at SS (sign-off `port_skew`) | clean build of `5b2b1c8` | met at the lane |
| data transition | at most 120 ps | lane within the limit (sign-off `electrical` passed); top: earlier RTL 157.5 ps (20 pins over) | clean build of `5b2b1c8`; sign-off of `ba8be2d` | met at the lane; open at the top |
| IR drop, lane / top | 1.0% / 1.5% | lane 0.23%; top: earlier RTL, sign-off `ir` passed | clean build of `5b2b1c8` (sign-off); sign-off of `ba8be2d` | met at the lane; open at the top |
| DRC, LVS, routing | clean | lane: 0 DRC markers outside the stock rules, `lvs` and `routing` passed, 0 router violations; top: earlier RTL `drc`, `lvs` and `routing` passed | clean build of `5b2b1c8` (sign-off); sign-off of `ba8be2d` | met at the lane; open at the top |
| power on the workload, lane / block | reported | lane 89.8 mW; block: earlier RTL 394.5 mW | clean build of `5b2b1c8` (sign-off); sign-off of `ba8be2d` | lane reported; block open |
| lane utilization | 52% | 52.3% of 61,225 um2 (sign-off `utilisation_pct`) | clean build of `5b2b1c8` | met |
| top utilization (own core) | 54% | present RTL at placement: 50.8% of 20,385 um2 (unfinished build); earlier RTL: 53.4% of 20,374 um2 | clean build of `5b2b1c8` (`placed.json`); `check_targets.py` on `ba8be2d` | open (no finished layout) |
| channel between stacked lanes | at most 12 um (plan 2 um) | earlier RTL: 2.02 um | `check_targets.py` at `8fa718b` | open (no finished layout) |
| SLVT cells, lane / top | at most 25% | lane 4.62%; top: earlier RTL 1.16% | clean build of `5b2b1c8` (`check_targets.py`); `ba8be2d` | met at the lane; open at the top |
| hold buffers, lane / top | under 10% of cell area (aim 5%) | lane 3.48%; top: earlier RTL 4.62% | clean build of `5b2b1c8` (`check_targets.py`); `ba8be2d` | met at the lane; open at the top |
| scan shift through every chain | pass | lane 4 chains of 2,638 to 2,639 flops pass; top: earlier RTL 20 chains pass | clean build of `5b2b1c8` (`tests/scan`); `ba8be2d` | met at the lane; open at the top |
| timing views against flat timing | stated | earlier RTL: lane of `8fa718b` within 7.7 ps at every port and corner; into lane 1's scan inputs from the top, the views read 11.4 ps more slack than flat timing at `ba8be2d` | `make abstract-accuracy`; flat and sign-off reports | open for the present RTL |
| stepping B at both levels | SIGNOFF PASS | RTL before the flag's two-sided rule: lane SIGNOFF OPEN, 28 passed (`frozen`, `electrical`, `slack` among them), `rtl` open on its `tool:` row, setup +3.4 ps, hold +8.0 ps at FF, 0.01% of stepping A's cells moved; top: none finished | lane: build of `f2b30de` resumed at `80ad184`, stages from the second threshold swap by hand at `0c1517b` | open |

Open items:

- The top of the present RTL past detailed routing (post-route repair, touch-up, GDS, sign-off, scan, flat timing, targets, its `runs/signoff.csv` row), the lane's and the top's stepping B of the present RTL, and the lane's scan, target and lockstep checks on the clean build of `5b2b1c8`; then `make handoff` and the views' accuracy. A clean `make -k -j2 signoff` takes longer than a session: the lane's final database came 3 hours 52 minutes after the clone, and the top reached its detailed route 35 minutes after that.
- The multihit flag (`runs/multihit-flag-junction.rst`, the specification's Multihit flag section): it is a test on each row's forward terms, and on tandem repeats with the first copy's end from two rows before to seven rows after a strip's last row and random special states (`model/flag_junction.py`, seed 1) it leaves 606 of the 55,765 envelopes whose records the rule changes unflagged, 164 of them with a domain lost, against 864 and 312 under the rule before `5b2b1c8`; both of that check's bars fail. A probe read no row with both terms in those envelopes: their records move through changes that build up over several rows, or through the backward J. A backward-side test of the same form and a margin of 4 each cut the misses in the probe without ending them, and neither is built. On its generated single-domain envelopes the check flags 3,397 of 10,000 (2,882 before), whose flanks often hold weak hits; the margin check's generator flags 2 to 4 in 1,000.
- `pdd_top:electrical:slew/func/SS` and `pdd_top:electrical:slew/shift/SS`: a run of `161c4db` from a clean checkout read two clock-path pins of the routed top over the constraints' 60 ps at SS in both modes, `clkbuf_0_clk_port_root/A` 78.51 ps and `slewbuf_split_7020060/Y` 70.82 ps, which the sign-off command did not show. Causes and changes are in `runs/clock-path-transitions.rst`: the trunk from the port to the tree's root is buffered in branches of evenly spaced buffers (on the last routed top, root input 31.0 ps after the post-route repair), the lanes' feed buffers stand on the column buffer's line (column net 42.6 ps and feed nets 45.4 ps on the placed top of the clean build of `5b2b1c8`, against inputs of up to 62.2 ps on the last routed top, where they stood halfway on a straight line), and the touch-up sizes the drivers of clock pins over the constraints' clock-path limit in a step of its own, since the timer's report of limit misses lists no pin against that limit. On the lane of the clean build of `5b2b1c8` that step sized one clock driver in each of the first two rounds and the closing round found no clock pin over 60 ps. No routed top of the present flow has been measured after its last stage, so both stay open.
- The touch-up's split step on clock nets: a clock split taken back left its nets on placement estimates (lane of the clean build of `5b2b1c8`, first round: -27.5 ps and TNS -4,626 ps on estimates after the take-back, -23.4 ps after the round's route, mended by the second round). `c00f12f` reads the extracted parasitics again after such a take-back; it has not run in a build. A split taken back one net at a time (stepping B and the top, `touchup_gate_each_split`) still leaves that net on its estimate until the route.
- Stepping B's ECO and threshold swap at the present commit have run only on scratch stages: the ECO's first sizing kept 1,262 of 1,296 sizes and its split step split 127 of 157 nets in 278 s in batches of 100 (`runs/stepping-b-eco.rst`); the threshold swap now names cells as the database does (`a062e50`), where before it found 83 of the lane's 10,566 registers and almost none of a failing path's cells.
- The lane's `rtl` check: its random runs fail under a `tool:` row, and `make rtlsim` stands in (start states other than all zero are not covered). Which reading of the RTL the check takes differs from run to run on the same netlist, and why is not known.
- The top's detailed routes spend most of their passes on one or two violations in the column's south half, where the logic sits at two to ten times the pin density of the north half (`runs/signoff-clean-build.rst`); a lower placement density was not tried. The post-route repair routes the nets at a violation left after 50 passes in a fresh session; that path has run once.
- Carried over from the earlier RTL: the views' scalar check arcs (11 to 13 ps optimistic on lane 1's scan inputs); DRT-1231, whose cause in the router is not traced; the top's B ECO (hold after its repair read -32.8 ps on estimates, not traced); the two fixes that the lane's hold record proposes (`runs/closure-lane-hold-corners.rst`); planned repeaters for the profile nets at stepping B's 80 ps (DR15).
- The traceback's D run that reaches the last node and its D run that ends at a strip's last row are reached only by the traceback's own bench, not by the block's bench (coverage lists them).
- The deviation of the strip-synchronous multihit rule from exact multihit (`runs/dr1-multihit.rst`).

![Top congestion](runs/pdd_top_congestion.png)

The top's global route on the resized column with the lane-drive registers held beside their pins: no overflowing cell (`make -C flow congestion-picture`, clean build); before the lane-drive placement, 43 overflowing cells at the pin edge of profile memory 1 (`runs/top-congestion-before.png`).

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every result), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, OpenROAD with OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (the platform's libraries and memories are used in place).

## Test

`make check` runs what CI runs: the model's self-checks, the traceback engine's own bench (`tests/traceback`, which holds every walk to the specification's 6,000 cycles), `signoff` on the lock, design description, bench, placement and outline goal at the lane, on the bench, coverage, mutants, placement and goals at the top, the four-state reset simulation, both levels through global placement without timing (in `build/check`), each held to its constraints, with `signoff --early` on each placed level, and the floorplan and scan check.
The flow's check and the early sign-off judge the top's constraints against timing views of the lane that CI writes from its own placed lane (`make lane-views`), which carry the lane's arcs without measured margins.
It took 20.6 minutes with 6 threads, the syntheses reused (`runs/closure-ci-time.rst`), before the lane's views and the top's early run on its placement added a little over a minute at 4 threads (`runs/ci-top-constraints.rst`); CI runs it with 12 threads, and `.ci/run` on a clean clone of `808653a` passed in about 30 minutes beside a sign-off run.

`make -k -j2 signoff THREADS=7` builds both levels from the checkout to GDS (`make layout`) and runs `signoff` at each level in both modes, the scan shift simulation through every chain (`tests/scan`), flat timing across the hierarchy (`scripts/flat_timing.py`), the targets that `signoff` does not measure (`scripts/check_targets.py`), the lane's lockstep run against its RTL (`make rtlsim`) and the four-state run.
It also builds stepping B from stepping A's databases and runs the same checks on it with B's configurations and constraints (`make signoff-b`): the lane's B ECO (`make layout-lane-b`) takes the first free job slot after the lane's A checks, beside the top's A layout, and the top's B ECO follows the top's A layout. The four-state run serves both steppings.
The lane's layout, which nothing else runs beside but the short four-state run, takes `LANE_THREADS` (twice `THREADS`); after it the lane's sign-off, scan and target checks run beside the top's layout, so that no more than 14 threads are busy.
The clean build of `007cb39` wrote the lane's final database 3 hours 2 minutes after a fresh clone, and the top began its detailed route 35 minutes later. The clean build of `5377933` took 1 hour 11 minutes from a fresh clone to the lane's routed database and 1 hour 12 minutes more to the lane's GDS and views (11:39 from a 09:16 start), and the top reached its first touch-up round about 1 hour 10 minutes later, beside the lane's sign-off and scratch trials; the clean build of `df1ec4f` took 1 hour 20 minutes from the lane's views to the top's GDS, and the top's sign-off takes about an hour, most of it in drc.
Keep scratch runs beside it small: the lane's post-route repair at 14 threads needs about 20 GB.
`make -C flow` builds single stages (`lane-cts`, `lane-route`, `lane-final`, `top-route` and so on; after routing come the post-route repair, `eco.odb`, the touch-up, `touchup.odb`, a second touch-up round, `touchup2.odb`, and a closing round, `touchup3.odb`, which keeps the layout where nothing fails; stepping B has `eco.odb`, `touchup.odb`, `touchup2.odb`, then threshold swaps on the routed wires with touch-up rounds between them where anything still fails, `swap.odb`, `touchup3.odb`, `swap2.odb`, `touchup4.odb` and `swap3.odb`, in the levels' `_b` folders), and `make cases` regenerates the bench cases from the model.
`make rtlsim` (and `make rtlsim-b` for stepping B) simulates the lane's final netlist and its RTL in lockstep from an all-zero start over random and traffic seeds, comparing every output but `scan_out` and the PEs' emission stages and the registers that sign-off's proof leaves undecided (`tests/rtlsim`); it stands in for the `tool:` row of sign-off's `rtl` random runs and takes about 7 minutes at 4 threads.
`make abstract-accuracy` times the lane's views, and the top's views that `make handoff` writes, against flat timing of their own netlists and parasitics, port by port (`scripts/abstract_accuracy.py`).
