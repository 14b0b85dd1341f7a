# Wollongong-PDD

Wollongong-PDD is a four-lane profile-HMM posterior decoder and domain definer for ASAP7 at 937.5 MHz.
Each lane runs local multihit Forward, Backward, posterior decoding, an optimal-accuracy fill and traceback on one protein envelope of up to 128 residues against a profile of up to 256 nodes.
The top level streams the profile to the four lanes in lockstep, defines domains from the posteriors and packs the results onto a 128-bit AXI4-Stream.

![Placed lane](runs/pdd_lane_placed.png)

The placed lane (commit `c50bfe1`): 13 memories in facing pairs on the west, the PE array and controllers along the port edge on the east. The block top is in `runs/pdd_top_placed.png`.

The specification is `doc/plan.rst`, the ports, packets and registers are in `doc/interface.rst`, and the design review is `doc/design_review.rst`.
Run records are in `runs/`.

## Status

Stage: trial netlist, P = 8 PEs a lane.
Nothing is signed off, no level is routed, and the RTL is not frozen.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| bench, bit-exact against the model | 12 runs pass | 12 of 12 pass | `866c80f`, signoff bench | met |
| cycles a full-size envelope a lane, scaled to P = 8 | at most 27,000 | 25,763 | `866c80f`, bench `workload` | met |
| mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20 | `866c80f`, signoff mutants | met |
| coverage, lines and branches | 90% | passed | `866c80f`, signoff coverage | met |
| lane cells | about 25,000 | 83,309 synthesized, 103,917 placed | `c50bfe1`, `trial-synthesis`, `trial-placement` | missed |
| top's own cells | about 14,000 | about 14,960 synthesized | `c50bfe1`, `trial-synthesis` | near |
| placed WNS at SS, lane | at least -0.053 ns | -0.005 ns (TNS -0.10 ns) | `c50bfe1`, `trial-placement` | met |
| placed WNS at SS, top | at least -0.053 ns | +0.004 ns (TNS 0) | `c50bfe1`, `trial-placement` | met (lane by its placed abstract) |
| lane utilization | 52% | 52.5% of 58,411 um2 | `c50bfe1`, `trial-placement` | met |
| top utilization (column) | 54% | 47.9% of 22,023 um2 placed | `c50bfe1`, `trial-placement` | missed, pending |
| channel between stacked lanes | at most 12 um (plan 2 um) | 2.03 um | `7669ff0`, floorplan check | met |
| SLVT cells, lane | at most 25% | 0.39% | `c50bfe1`, `trial-placement` | met |
| four-state reset simulation | no unknown control output | pass | `0e2977d`, `tests/fourstate` | met |

Open items: the lane is about 3.3 times the planned cell count (`runs/trial-synthesis.rst`), the top column's utilization is below target, and routing, clock trees, scan shift simulation, power and the whole sign-off are not started.
The deviation of the strip-synchronous multihit rule from exact multihit stays open (`runs/dr1-multihit.rst`).

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every result), Verilator 5, Icarus Verilog 13, Yosys with `read_slang`, OpenROAD with OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME` (the platform's libraries and memories are used in place).

## Test

`make check` runs what CI runs: the model's self-checks, `signoff` on the lock, design description and bench at the lane, on the bench, coverage, mutants and throughput goal at the top, the four-state reset simulation, the lane through global placement and the top through its floorplan with `signoff --early` on each, and the floorplan and scan check.
It takes about 45 minutes with 6 threads.

Other targets: `make cases` regenerates the bench cases from the model, `make lane` and `make top` place the levels.
