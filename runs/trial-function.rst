Trial: function
===============

The bench, coverage, mutants and the four-state reset simulation on the full-size RTL at P = 8.

Bench
-----

``signoff run signoff/pdd_top.toml --only lock,design,bench,coverage,mutants,goals -j 6`` on commit ``0e2977d`` with the cases of ``fe76562``, then again with the strengthened cases of the commit that follows it.

::

   PASS  lock 2/2, design 14/14, bench 15/15 (16 s), coverage 3/3, mutants 2/2 (666 s), goals 1/1
   figures: bench_envelope_cycles=25763 bench_lane_pes=8 envelope_cycles_at_8_pes=25763

All 12 bench runs pass bit-exact against the model, in about 12 s of processor time together.
A full-size envelope takes 25,763 cycles a lane in steady state, against the 27,000 of the specification, measured at the ports as the interval between result headers of consecutive batches.

Mutants
-------

The first mutant run caught 27 of 30 over all modules and 16 of 20 in control logic.
Two survivors got stronger cases, and the second run caught 28 and 17.

=========  ==========================================================  ===============================================
Survivor   Mutant                                                      Outcome
=========  ==========================================================  ===============================================
6          negative clamp of the saturating add stuck off              killed by a ``dr2_switch`` profile with scores near MINF
100        packer's beat_go stuck at 1                                 killed by error records queued behind a stalled egress in ``backpressure``
10         traceback-record written flag set early                     no port output changes: the record is always written 9 cycles before traceback may start
13         pointer store captures in every sweep                       no port output changes: only the B sweep's capture is used, and its word changes every second cycle
94         PE 7 end-candidate enable inverted                          no port output changes: for the strip's last row the end candidate always wins
105        traceback advance ignores a held entry                      only the egress timing changes; the interface guide fixes no latency
113        PE 3 candidate sampled a cycle early                        no port output changes: the neighbour's output is stable for two cycles
=========  ==========================================================  ===============================================

For 10, 13, 94 and 113 a per-cycle trace of every port, with and without the mutant, was identical on all 12 runs.
Survivor 105 remains a weakness of the bench, which checks the stream and not its cycles.

Four-state reset simulation
---------------------------

``tests/fourstate/run.py`` runs ``dr3_reset`` in Icarus from an all-X start with an 8-cycle reset.
The first run failed: ``m_axis_tlast`` was X from reset until the first egress beat, for 5,401 cycles.
TLAST is now cleared in reset, and the run passes (0 failures in 3,849,687 checks, 56 s).
The run fails as it should when the reset is skipped (``s_axis_tready is x``) or a packer register is forced to X.
Scan outputs, scan mode and data paths are not checked.
