# Wollongong-PDD

Wollongong-PDD is a four-lane profile-HMM posterior decoder and domain definer for ASAP7 at 937.5 MHz.
Each lane runs local multihit Forward, Backward, posterior decoding, an optimal-accuracy fill and traceback on one protein envelope of up to 128 residues against a profile of up to 256 nodes, and the top level streams the profile to the lanes in lockstep, defines domains from the posteriors and packs the results onto a 128-bit AXI4-Stream.

The specification is `doc/plan.rst`, the ports and packets are in `doc/interface.rst`, and the design review is `doc/design_review.rst`.

## Status

Stage: trial netlist. Nothing is signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| lane cells | about 25,000 | not measured yet | |
| top's own cells | about 14,000 | not measured yet | |
| cycles a full-size envelope a lane (P = 8) | at most 27,000 | not measured yet | |
| placed WNS at SS, lane | at least -0.053 ns | not placed yet | |
| placed WNS at SS, top | at least -0.053 ns | not placed yet | |
| lane utilization | 52% | not placed yet | |
| top utilization | 54% | not placed yet | |

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every result), Verilator 5, Icarus Verilog, Yosys with `read_slang`, OpenROAD with OpenSTA, KLayout, Python 3 with NumPy, and OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`.

## Test

`make check` runs the checks that CI runs.
