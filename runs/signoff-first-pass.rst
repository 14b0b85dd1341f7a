First full sign-off pass
========================

Each level was taken to GDS and the whole sign-off was run on it in both modes, to list every miss.
The lane ran from its routed database straight to fill, views and GDS (``FINAL_FROM=routed``), before the post-route repair, so its timing shows the routed layout as the tree stage left it.

Lane, run 1
-----------

``signoff run signoff/pdd_lane.toml -j 8`` on the layout of ``afa9031``'s flow with the routed lane of ``ba0e9ac`` (28 minutes):

::

   SIGNOFF FAIL pdd_lane (not signed off): 22 passed; failed: mutants, slack, clocks, electrical, record;
   open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==========  =======  ====================================================================================================
Check       Verdict  Figure
==========  =======  ====================================================================================================
bench       pass     15 of 15, the lane tested as the four instances in the top's bench
gatesim     pass     24 of 24, synthesized and final netlists
equiv, rtl  pass     10 of 32,815 compare points rest on 20,000 random cycles (``best_de[15]`` and others)
structure   pass     7 listed constant outputs, 4 listed unread inputs
crossings   pass
coverage    pass
size        open     76,604 cells against 75,000 (pending)
mutants     fail     25 of 30 (83.3%, 85% needed); control 17 of 20
slack       fail     setup -0.096 ns at SS (1,343 endpoints), hold -0.053 ns at FF (2,719 endpoints)
clocks      fail     one port register 81 ps after the mean at SS (53 ps allowed); 36 clock pins over 60 ps at TT (89 ps)
electrical  fail     scan_en's net reaches 10,476 pins unbuffered (slew 357 ns)
power       pass     89.8 mW on the workload
ir          pass     within 1.0%, fed over the 40 M6 pin shapes of each net
routing     pass     no marker, no open, no short
drc         pass     124 of 616 windows; 38,663 markers in 15 rules that stock blocks break too
lvs         pass     memories as black boxes
record      error    no row in ``runs/signoff.csv`` yet
==========  =======  ====================================================================================================

The worst setup path runs from a PE's match select through a 28-load buffer into the D-state adder of another PE, 12 gates deep.
The hold misses are scan inputs of neighbouring flops and memory inputs, all repaired by the post-route stage at both corners (4,207 hold buffers, +0.003 ns) and then setup to -0.1 ps, before its routing.

Mutant survivors at the lane: 0 (``pdd_special``, the saturated total's constant), 6 (a bit of the PE chain's upward data), 9 (``pdd_sat_add`` underflow test), 15 (``pdd_post``, the MINF compare), 22 (``pdd_pe``, the early enable of the backward sweep).
The control survivors are 97 (``pdd_ptr_store`` reset value of ``take_high``), 102 and 106 (``pdd_special`` step compares).
No new test has been written for them yet.

Causes and fixes
~~~~~~~~~~~~~~~~

- scan_en: ``buffer_ports`` skips inputs under case analysis, and ``repair_design`` left the net alone as well.
  The post-route repair now builds its tree with the case analysis lifted.
- Port skew: the late register is ``u_traceback.ptr_word[16]``, one of the 13 that the post-route repair lifts.
- Clock slew: leaves below small clock gates; the tree stage now runs ``repair_clock_nets``.

Lane, run 2
-----------

The post-route repair of ``19c01a4`` then ran on the routed lane: the lift of late port registers (two clock gates), the scan_en tree (2,588 buffers in 19 nets), 4,207 hold buffers at SS and FF together, and setup repair (2,391 cells resized, 37 cloned).
Routing only the changed nets around these cells left 2,170,824 markers after the first pass, so the stage was changed to route every signal net afresh on the repaired placement.
That routing was clean after 11 passes (15,117 markers after the first), but it undid much of the repair:

========================  ================================  ==========================================
Figure (sign-off)         Run 1: routed, no repair          Run 2: repaired, routed afresh
========================  ================================  ==========================================
setup at SS               -0.096 ns, 1,343 endpoints        -0.148 ns, 1,195 endpoints
hold, worst corner        -0.053 ns at FF, 2,719 endpoints  -0.035 ns at SS; 1,608 endpoints at FF
data transition           10,476 pins (scan_en)             90 pins at SS, worst 251 ps (cloned gates)
clock transition at TT    36 pins, 89 ps                    8 pins, 71 ps
port register skew at SS  81 ps                             57.5 ps (53.3 ps allowed)
LVS                       pass                              7 M2 router patches missing from the GDS
========================  ================================  ==========================================

Without those patches the router's checker finds 40,827 violations (32,380 of them minimum area) and the DRC deck 39,576 markers in six rules (36,762 of them V1.M2.EN.2), which run 1 did not have.
The lost patches come from saving the repaired database after extraction, which drops them; the stage now saves first.
The repair has to be judged on the wires that it will be signed off with: the next flow repairs again after the fresh routing, incrementally and without new routing around thousands of cells, or routes the changed nets only once the first-pass markers are understood.

Top, run 1
----------

The top was routed from its tree stage at ``174c446`` with the lanes by their tree-stage views, then filled and streamed from the routed database (no post-route repair, ``FINAL_FROM=routed``), with the lane of run 2 merged into its GDS.
Global routing left 8,968 overflowing edges and detailed routing 968 markers after its 12 allowed passes (``runs/routing.rst``).
``signoff run signoff/pdd_top.toml -j 8`` then judged it with the lanes by their final views:

==========  =======  ============================================================================================================================================================================
Check       Verdict  Figure
==========  =======  ============================================================================================================================================================================
bench       pass     15 of 15
gatesim     pass     24 of 24
equiv       pass
size        pass     the top's own cells
structure   fail     25 constant beat bits not listed; now listed in ``signoff/pdd_top.toml``
crossings   fail     a shift-mode entry for rst_n matched nothing; now dropped
slack       fail     setup -0.130 ns at SS (memory read into the definer, 4 endpoints), scan_out[19] -0.106 ns; hold -0.163 ns at SS to -0.207 ns at FF (1,124 to 1,284 endpoints, memory inputs)
clocks      fail     a lane-drive register 126 ps after the mean at SS; 15 clock pins up to 233 ps at TT
electrical  fail     774 pins over 120 ps at SS; worst 759 ps at the memories' clock buffers, fed from leaves up to 217 um away
power, ir   pass     398 mW on the workload; IR drop 0.70% against 1.5%, fed at the 1,120 bump points of each net
routing     fail     the detailed router's markers (cut spacing, end-of-line keep-out on M3 to M7)
drc         fail     57,651 markers in 21 rules on 537 of 2,684 windows; the places listed are at the foot of the memory block
levels      fail     the lane's run 2 says FAIL
mutants     pass     survivors 10, 13, 32 (all) and 94, 96, 106 (control)
lvs         fail     4 shorts, one of them VDD to VSS, where markers are left
==========  =======  ============================================================================================================================================================================

After the two configuration fixes, ``signoff run signoff/pdd_top.toml --only structure,crossings`` passes both (25 constant outputs listed).

Own checks on the same layouts:

- Flat timing (``scripts/flat_timing.py``, 458,104 cells, each level's SPEF): func SS setup -0.223 ns (4,794 endpoints) and hold -0.175 ns, func FF hold -0.207 ns (7,498 endpoints), shift hold -0.175 ns (SS) and -0.203 ns (FF).
  The flat setup miss is worse than the top's own because the lanes' internal paths are included, and the lane of run 2 misses by -0.148 ns on its own.
- Scan shift (``tests/scan``): all 20 chains at the top's pins pass on the final netlists (four lanes of 4 x 2,570, the top's 4 x 1,321), and the lane's 4 chains pass on its own.
- Targets (``scripts/check_targets.py``): the top's column at 49.7% (54% within the 5-point band), SLVT 1.45%, hold buffers 2.9%, channels 2.03 um, 305 pins in order; the lane 53.7%, SLVT 3.84%, hold buffers 2.1%, 831 pins in order.
  The check printed the same port-register arrivals at FF as at SS for the top, which suggests that its FF session did not take the FF views; that is not resolved.

What the top needs next
~~~~~~~~~~~~~~~~~~~~~~~

- A floorplan in which the memory block does not stand beside two lanes' ports, so that global routing converges.
- The post-route repair at both corners, as the lane has it, for the memories' input hold.
- Memory clock buffers fed from a branch near the memories: the nearest free leaf of the top's tree is up to 217 um from the memory block.
