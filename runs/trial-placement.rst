Trial: placement of both levels
===============================

Both levels are placed on their designed floorplans at full size, P = 8, with scan flops, clock gates, ideal clocks, 5% derates and 32 ps of setup uncertainty at SS (``flow/Makefile``, ``lane-place`` then ``top-place``, 4 threads, commit ``7669ff0`` of the flow with the RTL of ``c50bfe1``).

Lane
----


=====  ==========================  ========  =========  ========  ===========  ==========
Run    RTL                         WNS (ns)  TNS (ns)   Cells     Utilization  Verdict
=====  ==========================  ========  =========  ========  ===========  ==========
1      ``0594ca8``                 -0.302    -542.3     103,685   53.7%        missed
2      ``0594ca8``, flow repaired  -0.075    (n/a)      102,449   53.2%        missed
3      ``c50bfe1``                 -0.005    -0.10      103,917   52.5%        met
=====  ==========================  ========  =========  ========  ===========  ==========

Run 1 of the lane
~~~~~~~~~~~~~~~~~

2,652 endpoints failed.
About 1,900 of them were PE registers behind the shared pass decode, which the placer had to drive through a 17-fanout buffer tree before a mux in front of a full logsum:

::

   0.0 ^ node_q[326]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 347.4 ^ place46915/Y (BUFx6f_ASAP7_75t_L)
 ...
 1294.1 ^ u_core.u_array.g_pe[6].u_pe.joined_q[9]$_DFF_P_/D
 -301.8   slack (VIOLATED)

The other classes were the checkpoint memories' address from the step counter (-238 ps), a lone logsum in the PE side units and the special-state chains (-238 ps), the 24-bit match accumulator (-167 ps) and the traceback's position counter (-175 ps).

Fix
~~~

The RTL now registers every PE select a cycle ahead, so each mux select comes straight from a flop.
The logsum forms the table sum for both operand orders from the low 7 bits of the difference, so that only the final select waits for the 17-bit compare; the new logsum was proved equal to the old one over all inputs by a SAT miter, which failed as it should on a deliberately broken table.
The checkpoint write address is registered a step ahead, and the match accumulator adds its high byte a cycle later.
The lane grew by about 4,600 cells.
The core, lane and top benches pass on the new RTL.

Run 3 of the lane
~~~~~~~~~~~~~~~~~

::

   Startpoint: total[2]$_SDFF_PP0_
   Endpoint: u_core.u_array.g_pe[5].u_pe.post_q[1]$_SDFF_PP0_
   -5.0   slack (VIOLATED)

WNS -0.005 ns and TNS -0.10 ns, inside the 5% of the period (-0.053 ns) that the trial allows before routing.
The worst paths now run from the total-score register into the posterior subtraction of each PE.
Cell area is 12,409 um2 and memory area 18,258 um2 in a core of 58,411 um2, 52.5% utilization against 52%.
SLVT cells are 0.39% of the total.

Not checked here: hold (no clock tree yet), transition and capacitance limits after repair, and the traceback's position counter, which the RTL did not change.

Top
---

The top is placed with the lanes as hardened blocks, read through their placed abstract (LEF from the lane's floorplan, Liberty from the placed lane at SS), so its figures are estimates until the lane is routed.

::

   Startpoint: scan_in[4] (input port clocked by core_clk)
   Endpoint: u_lane1 (rising edge-triggered flip-flop clocked by core_clk)
   3.8   slack (MET)

=====================  ====================
Figure                 Value
=====================  ====================
WNS, TNS               +0.004 ns, 0
placed cells           29,275
cell area              3,525 um2
memory area            7,022 um2
core                   259,898 um2
lanes' footprints      237,876 um2
top's own core         22,023 um2
utilization            47.9% against 54%
SLVT cells             0.48%
=====================  ====================

The column is 48 um wide, set by the memory block (two 16.72 um memories and a 4.5 um pin channel) and room for the registers that face lanes 1 and 3, so the top's own utilization is 6 points below its target.
A narrower column or a die set from the lanes' real area comes with the outline at RTL freeze; the item stands in the pending list.
The die grew from the planned 188,000 um2 to 259,898 um2 because the lane's core is 58,411 um2 against the planned 42,800.
