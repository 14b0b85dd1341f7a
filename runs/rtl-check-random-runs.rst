RTL check: random-run differences in PE 0's emission stage
==========================================================

Sign-off's ``rtl`` check compares the lane's final netlist with the RTL by proof, and then over 64 random runs of 20,000 cycles for the compare points that the proof leaves undecided.
From the traceback change ``6005802`` on, the random runs of the lane report differences, while ``equiv`` and ``gatesim`` pass::

   FAIL  rtl          6 of 7 items passed, 1840 s
           fail random: 16 differences from the RTL in 64 random runs of 20000 cycles: u_core.u_array.emission[113] in cycle 1, ...
           note: not a full proof: 10 of 33611 compare points rest on 20000 random cycles (row_oeu[15], u_core.u_array.g_pe[0].u_pe.best_de[15], ...)

The same check's ``registers`` item proves the next state of every emission register equal to the RTL's (10,577 of 10,587 registers, the 10 undecided points aside), and its ``clocks`` and ``resets`` items pass on all 10,554 registers.

What was read
-------------

- The 16 bits are the last stage of PE 0's emission shift register (``g_emission[0]`` in ``pdd_pe_array``; Yosys packs the unpacked ``emission`` array with PE 0 in bits 112 to 127).
  In the RTL, ``emission[j]`` is a wire on ``stage[DEPTH]``, and ``stage`` is an unpacked array that the Yosys reader turns into a memory (``g_emission[0].stage``, offset 1, 10 words of 16 bits).
  In the netlist, the last stage's flip-flops carry the name ``emission``, and the other words ``g_emission[0].stage[0][N]``.
- Every difference is in cycle 1, the first cycle after the runs' start state, and none later.
  A register whose next state is proved equal can differ in cycle 1 only if the registers it reads did not start equal to the RTL's.
- The netlist cone of these 16 flip-flops (their D inputs, the clock gate enabled by ``emission_tick``, and the cone of ``stage[0][144..159]`` back to registers) is the same in the lane synthesized at ``c672eb1``, where the check passes, and in the lane of ``f2b30de``, where it fails; only anonymous cell names differ.
  ``6005802`` changed ``pdd_traceback.sv`` and one constant in ``pdd_pkg.sv``, neither of which reaches the PE array.

The check's own start state cannot be read from its reports, so the cause inside the tool is not known.
A ``tool:`` row for ``pdd_lane:rtl:random`` and ``pdd_lane_b:rtl:random`` stands in ``signoff/pending``.

Two readings of the RTL in one check
------------------------------------

In the clean build of ``0422c4d`` (``signoff-clean-build``, its section) the lane's full sign-off in the clone, with the top's detailed route and the lane's stepping B running beside it, passed ``rtl``::

   PASS  rtl          7 of 7 items passed, 4035 s

with 10 of 33,633 compare points on the random runs and ``0 differences from the RTL in 64 random runs of 20000 cycles``; the run's verdict was ``SIGNOFF PASS pdd_lane``, with a note that nothing failed under the row ``pdd_lane:rtl:random``.
The same check alone on the same databases, run at once from the project's checkout (``signoff run signoff/pdd_lane.toml -j 2 --only rtl -D build=<the clone's build folder>``), failed as before, with 10 of 33,611 compare points on the random runs and the same 16 cycle-1 differences in ``u_core.u_array.emission[112..127]``.

The two runs' folders differ in how the check read the RTL.
The full run holds two readings, ``read_slang-written`` (01:13) and ``read_slang-optimised`` (01:59), and its proof and random runs followed the second; the run alone holds only the first.
The first reading's script ends in ``setundef -zero t:$buf; proc -norom; ... opt_expr -keepdc; ... wreduce -keepdc; ... memory_map``, the second's in ``proc; ... synth -run coarse:fine; opt -fast -full; memory_map; opt -full``.
What makes the check take the second reading in one run and not in the other is not stated by its help and was not read further.
So on one netlist and one RTL the check passes or fails by the reading it takes, which is the tool's and not the design's; the ``tool:`` rows stay, since the run alone fails under them.

In the clean build of ``007cb39`` (``signoff-clean-build``, its section), whose lane is that of ``0422c4d`` stage for stage, the full sign-off in the clone held the readings ``read_verilog-written`` and ``read_slang-written``, took no optimised reading, and failed the random runs with the same 16 cycle-1 differences, so that run ended ``SIGNOFF OPEN`` under the row.
Of the three runs on this lane's netlist, one full run passed and one full run and the run alone failed.

Own check
---------

``tests/rtlsim/run.py`` (``make rtlsim``, ``make rtlsim-b``) builds the lane RTL and a lane gate netlist into one Verilator model, starts both from an all-zero state (a QN flip-flop at 1 counts as 0, memories cleared), and compares every output port but ``scan_out`` and 288 register bits each cycle: the emission stages of all eight PEs and the registers that the proof left undecided (``row_oeu``, ``best_de`` of every PE, ``oj_chain``).
Three seeds drive every input at random after a 16-cycle reset (20,001 cycles each), and three more send real batches (header, residues, Forward, Recompute and Backward sweeps) with the other inputs random (100,001 cycles each); a traffic run fails if any watched group never changes.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Cycles compared
   * - lane of ``f2b30de``, placed (the netlist on which sign-off found the differences)
     - pass, 6 of 6 runs
     - 360,006
   * - lane of ``c672eb1``, synthesized
     - pass, 6 of 6 runs
     - 360,006
   * - same ``f2b30de`` netlist with ``emission[112]``'s D moved to ``stage[0][145]`` (``--mutate``)
     - fail, 6 of 6 runs, first difference in cycles 22 to 73
     - not counted
   * - final lane of the clean build resumed at ``80ad184`` (``signoff-clean-build``)
     - pass, 6 of 6 runs
     - 360,006
   * - final lane of the clean build of ``0422c4d`` (``signoff-clean-build``), on which the check failed alone and passed in the full run
     - pass, 6 of 6 runs
     - 360,006
   * - final lane of the clean build of ``007cb39`` (``signoff-clean-build``), on which the full run failed
     - pass, 6 of 6 runs
     - 360,006

Not covered: start states other than all zero (reset does not clear the datapath), registers other than the 288 watched bits, memory contents and ``scan_out``; X propagation, since both sides simulate in two states; the RTL's sweep-spacing assertion, which ``-DSYNTHESIS`` removes because random inputs break it.
