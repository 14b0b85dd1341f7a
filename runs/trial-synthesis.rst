Trial: synthesis and the choice of LANE_PES
===========================================

The first synthesis of each level at P = 8, with the flow's script (``flow/lib/synth.tcl``: clock gates, scan flops, RVT and LVT at SS), before placement.

==================  =================  ===============  =============
Level               Cells (first run)  Cells (c50bfe1)  Specification
==================  =================  ===============  =============
pdd_lane            76,684             83,309           about 25,000
pdd_top, own logic  about 14,868       about 14,960     about 14,000
==================  =================  ===============  =============

The first run read the lane RTL as it stood just before commit ``0594ca8``, the second commit ``c50bfe1``.
The top's counts include its ten macro instances (four lanes, six memories), which are taken out here.
The lane grew by 4,600 cells when its selects were registered ahead for timing (run record ``trial-placement``).

Where the cells go
------------------

Unit counts from the RTL authors' own mapping at RVT SS (Yosys ``abc -D 1066``), before clock gates replace the enable muxes:

=========================  ============  ========
Unit                       Cells         Flops
=========================  ============  ========
one PE                     4,521         466
PE array (8 PEs and skew)  46,123        5,688
lane core with memories    52,909        6,457
special-state unit         about 10,100  1,492
residue store              1,989         652
posterior output           961           337
pointer store              895 (generic  )  290
traceback                  1,020 (gener  ic)  298
=========================  ============  ========

A PE does far more than the planning estimate allowed for: four logsums (about 320 cells each), seven saturating adds, the linear posterior and the OA compare and add, every step.
The node skew costs about 1,960 flops (1,024 in the emission delay lines, 904 in the transition chain).

Choice of LANE_PES
------------------

The trial asks for the count between 6 and 10 (9 excluded) that comes nearest 25,000 cells a lane.
No count reaches it: at about 4,700 cells a PE with its skew, P = 6 would still leave a lane of about 74,000 cells.
P = 6 would also need 9 checkpoint memories and the packed last strip of pointer words, 70 memories in the block instead of 58, and leaves 1,020 cycles of headroom against 1,368 at P = 8.
The lane counts at P = 6, 7 and 10 were estimated from the per-PE figure above and were not synthesized.

``LANE_PES`` stays at 8.
The cell budget of the specification is missed by a factor of about 3.3 a lane, and the synthesized lane is over the 75,000 logic cells (1.5 times the planned 50,000) that the sign-off size check allows, so ``pdd_lane:size`` stands in the pending list.
