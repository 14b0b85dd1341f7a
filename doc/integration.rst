Wollongong-PDD integration notes
================================

Wollongong-PDD is one cluster of the accelerator, a hardened block of about 611 x 438 um in ASAP7 at 937.5 MHz.
It holds four copies of one hardened lane partition and the top's own logic in a column between them.
Every signal reaches it on its south edge: two 128-bit AXI4-Stream ports, scan, reset and one clock.
These notes give what you need to place, clock, power and time the block on the chip.
The ports' behaviour, packets and registers are in the interface guide, and the function, floorplan and budgets in the specification.

The block comes in two steppings.
Stepping A is the block as it is built from its RTL.
Stepping B is a timing-only change on stepping A's routed levels, with 10 ps of hold uncertainty at SS and FF and a data transition limit of 80 ps (A: 6 ps and 120 ps).
It may add, resize and re-Vt cells and move at most 3% of the placed standard cells, and its netlist is proved equivalent to stepping A's.
Pins, outline, memories, clock tree and power grid are frozen, so everything below on pins, clocking and power holds for both steppings.

Hand-off views
--------------

``make handoff`` collects the views of both levels and both steppings, each into ``build/handoff/LEVEL_STEPPING`` (``pdd_top_a``, ``pdd_top_b``, ``pdd_lane_a``, ``pdd_lane_b``).
For the chip you need the ``pdd_top`` views, and the lane's views are those that the block's own top is built and timed with.
A view that cannot be made fails the target.
Stepping B of the lane keeps stepping A's physical abstract, since its pins and grid are frozen.

===========================  ==================================================================================
File                         Content
===========================  ==================================================================================
``LEVEL.gds``                routed layout, the lane's layout merged into the top's
``LEVEL.lef``                physical abstract (pins, outline, obstructions on every used layer, supply straps)
``LEVEL_SS.lib`` and so on   timing view at SS, TT and FF, one written in each session
``LEVEL.v``                  final netlist without fill, tap and decap cells
``LEVEL_SS.spef`` and so on  parasitics of the level's sign-off run at SS, TT and FF
``LEVEL_func.sdc``           stand-alone constraints of mode ``func``
``LEVEL_shift.sdc``          stand-alone constraints of mode ``shift``
``clock_SS.txt`` and so on   clock arrivals at the level's sinks, described under Clocking
``MANIFEST``                 every file with its checksum and source, and what failed
===========================  ==================================================================================

The constraints are written by the timer after the block's own mode constraints are read on the routed level.
Every port budget therefore stands as a number against a reference register clock pin, so the file reads on its own and sources nothing.
The SPEF files come from the sign-off run of each level, so ``make signoff`` and ``make signoff-b`` must run before ``make handoff``.
ASAP7 has one set of extraction rules, so the three SPEF files of a level are equal.

The timing views are written with ``write_timing_model`` from the functional constraints, without the driving cell on ``clk``, since that cell would be counted into every arc.
Two corrections follow.
The setup and hold arcs of each input are replaced by the margins measured with the block's 5% derates, which the timing model leaves out.
Each clock-to-output arc gets an early copy beside the late one, under the conditions ``clk`` and ``!clk``, which no analysis can resolve.
OpenSTA then takes the early copy for hold and the late one for setup.
No other timer was tried, so check that yours does the same before you trust hold from a block output.
The views of stepping B are written from the same functional constraints as A's, since the hold uncertainty and transition limit that set B apart enter no view.

Pins
----

Every signal pin is on the south edge, 0.5 um deep, on M5 and M7 in turn.
The order is that of the abutting fabric router, west to east, and every bus runs LSB first from the west.
The positions below were read from the physical abstract of the fifth pass's top (run ``run8u``).
The top's column has since been resized, so expect the span to move while the order stays.

==================================  ======  =====  ================  ===============
Ports, west to east                 Dir     Width  x from (um)       x to (um)
==================================  ======  =====  ================  ===============
``s_axis_tdata[0]`` to ``[127]``    in      128    301.104           311.744
``s_axis_tlast``                    in      1      311.856
``s_axis_tvalid``                   in      1      311.936
``s_axis_tready``                   out     1      312.048
``m_axis_tdata[0]`` to ``[127]``    out     128    312.128           322.800
``m_axis_tlast``                    out     1      322.880
``m_axis_tvalid``                   out     1      322.944
``m_axis_tready``                   in      1      323.072
``scan_in[0]`` to ``[19]``          in      20     323.136           324.736
``scan_out[0]`` to ``[19]``         out     20     324.816           326.400
``scan_en``                         in      1      326.496
``rst_n``                           in      1      326.592
``clk``                             in      1      326.640
==================================  ======  =====  ================  ===============

The stream inputs are timed with 427 ps of input delay and the stream outputs with 480 ps of output delay, both counted from the mean clock arrival at the block's registers.
Each input is timed with a BUFx2 driving it, and each output with a load of 2 fF.

Clocking
--------

The block has one clock domain on ``clk``.
In mode ``func`` it is ``core_clk`` at 1.0666 ns, and in mode ``shift`` the tester drives ``scan_clk`` at 5.0 ns.
The specification holds the block's clock nets to 60 ps of transition, and the sign-off times ``clk`` with a BUFx2 driving it.
The clean build's trees met it at every register and memory clock pin but not inside the trees (up to 116 ps at TT on buffer inputs), and the tree is being rebuilt, so the arrivals below will change.

The table gives the clock arrival from an ideal edge at the block's ``clk`` pin, without derates, as the earliest, mean and latest over each group of sinks, in ps.
The lanes' own registers are reached through each lane's ``clk`` pin, so their arrival is the sum of the two lane rows.
Every figure is from run ``run8u`` (the fifth pass's top and its lane), measured by ``make handoff``'s clock sessions on the routed databases with their sign-off SPEF.

=====================================  ==============================  ==============================  ==============================
Sinks                                  SS                              TT                              FF
=====================================  ==============================  ==============================  ==============================
top registers (5,284)                  658.7 / 739.4 / 893.9           465.5 / 531.5 / 658.4           357.8 / 414.8 / 521.6
top memories (6)                       706.9 / 773.7 / 860.6           503.9 / 558.6 / 631.1           390.4 / 438.4 / 503.6
lane ``clk`` pins (4)                  198.5 / 205.7 / 215.1           151.9 / 158.8 / 167.5           124.2 / 130.4 / 138.3
lane registers from the lane pin       419.3 / 480.5 / 574.4           306.7 / 351.5 / 416.7           243.4 / 278.7 / 326.9
lane memories from the lane pin        477.8 / 520.4 / 564.9           346.2 / 380.6 / 417.5           271.3 / 300.6 / 333.6
=====================================  ==============================  ==============================  ==============================

If your tree builder balances to the pins of blocks, give it the mean of the top registers as the block's insertion delay, since the port budgets count from that mean.
The timing views already contain the insertion, so you add none when you time the block by them.

Reset
-----

``rst_n`` is asynchronous and active low at the pin, and is synchronized inside the block by two flops.
Hold it low for at least 8 cycles of ``clk``.
From three cycles after ``rst_n`` falls until it rises, ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are low, and a beat taken in those first three cycles is lost.
After ``rst_n`` rises, ``s_axis_tready`` stays low for 6 more cycles, until the lanes have left reset.
Because the pin is synchronized, you need not time it against ``clk``.
The block's constraints bound its path inside the block to one period and drop its hold check.

Scan
----

Every flop is a scan flop.
The block has 20 chains, each from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 3 run through lane 0, 4 to 7 through lane 1, 8 to 11 through lane 2 and 12 to 15 through lane 3, and 16 to 19 through the top's own logic.
``scan_en`` is a static net from the pin and is never registered.
Hold it low in functional mode and high to shift, which the two modes' constraints fix by case analysis.
Shift at up to 200 MHz with ``scan_clk``.
In mode ``shift`` every port leaves 3.0 ns of the 5.0 ns period to the outside.
The clock gates take their test enable from ``scan_en``, so every flop is clocked while you shift.

The scan flop (SDFH) has only an inverted output, and each chain passes it from flop to flop, so a chain with an odd number of flops returns its data inverted.
The lengths below are from the scan shift simulation of the fifth pass's netlists, which passed on every chain.

================  ==========  ============
Chains            Flops       Returns data
================  ==========  ============
3, 7, 11, 15      2,582       as shifted in
other lane ones   2,581       inverted
16 to 19          1,321       inverted
================  ==========  ============

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.7 V at TT and 0.77 V at FF.
Its supply pins are the M9 straps of the top's mesh, 1.6 um wide at a 5.4 um pitch, VDD and VSS in turn, over the full height (112 VDD and 113 VSS straps in the physical abstract of run ``run8u``).
M8 straps of the same width and pitch cross them, and M8 and M9 carry nothing else.

The sign-off's static IR drop assumes bumps of 20 um at a 43.2 um pitch, centred on the die, with VDD and VSS alternating along rows and columns (70 of each on the present outline).
Each bump feeds its net's M9 straps where they cross the net's M8 straps under the pad.
If your bumps lie elsewhere, the drop figures below do not hold, and the feed points of the top's sign-off configuration must be written again from your pattern.

The specification's 2.5% of IR drop is shared as 1.0% inside a lane and 1.5% in the top, since the two add.
The figures below come from the sign-off runs that the run records give, on the simulated workload at TT, with every active 256x128 memory counted at 2.5 mW and every 256x64 at 1.5 mW.
The currents are the power divided by 0.7 V.
The lane's run is in the record "Lane touch-up: port budgets, transitions and clock pins", the block's in "Third pass: clock leaves, post-route repair on placement estimates, kept register copies" and the top's in "Top lane-drive placement and clock balance".

=================================  ==============  ===============  ===============================  =====================================
Level                              Power (mW)      Current (mA)     Worst IR drop                    Run
=================================  ==============  ===============  ===============================  =====================================
lane, one copy                     88.6            127              0.26% (limit 1.0%)               lane touch-up
block with four lanes              394             563              0.81% VDD, 0.62% VSS (1.5%)      third pass
top alone, without the lanes       37.6            54               0.58% (not judged)               fifth pass
=================================  ==============  ===============  ===============================  =====================================

The fifth pass's top was not judged with the lanes' load, since its level check failed, so the last row leaves out the lanes' current and is low.
Use the third pass's block figure until a top built on the present floorplan has been signed off with its lanes.
All power and drop figures rest on the memories' typical-only model and are estimates.

Timing abstracts and their accuracy
-----------------------------------

The lane's views were compared with flat timing of the whole block on the third pass, path by path at SS and FF (run record "Lane views against flat timing", Results).
Paths out of a lane agreed within 6.2 ps.
On paths into a lane the median difference was within 5 ps, and single paths were up to 17 ps optimistic for setup and 21 ps for hold at SS (8 and 9 ps at FF).
The views' check arcs are scalar, so a slow edge at a lane pin can leave a view optimistic by up to about 20 ps.
On the fifth pass, flat timing of the block found 2 hold paths at -5.0 ps in mode ``shift`` at FF (``m_axis_tready`` into ``m_axis_tlast``) that the timing with the lane views passed.
That was a fault of the flat check, which left every gated register untimed in mode ``shift`` (run record "Lane views against flat timing", Shift mode and the clock gates); with it fixed, flat timing of the clean build passes in both modes at SS and FF.

The accuracy of the top's own views (``pdd_top_SS.lib`` and so on) against flat timing, or against the top's sign-off, is not yet measured.
Until it is, allow on paths into and out of the block for the error that the lane's views showed (up to 21 ps of hold at SS), and time the block's ports flat with its netlist and SPEF before tape-out.
Every figure that rests on the memories' typical-only timing model is an estimate.

Measured accuracy of the views
------------------------------

The views of both levels at stepping A were timed against flat timing of their own netlist and SPEF, port by port, on the clean build at ``df1ec4f`` (run record "Timing abstracts against flat timing", ``make abstract-accuracy``).
Both sides had ``clk`` ideal at the port, 20 ps at every input, 2 fF on every output and zero port delays.
This measurement takes the place of the estimate for the top's views given above.
The table gives the largest optimism at any port in ps, where the view shows more slack or an earlier late arrival than flat timing.

=====  ======  =====  =====  ====================  =====================
Level  Corner  Setup  Hold   Late clock-to-output  Early clock-to-output
=====  ======  =====  =====  ====================  =====================
lane   SS      1.4    28.2   0.2                   0.0
lane   TT      3.3    16.4   0.2                   0.0
lane   FF      4.0    10.0   0.2                   0.0
top    SS      39.3   22.7   6.2                   0.0
top    TT      29.8   11.5   4.8                   0.0
top    FF      23.9   6.8    3.9                   0.0
=====  ======  =====  =====  ====================  =====================

The mean difference is at most 3.2 ps at every corner.
Every hold error above 5 ps is at an input of 2.3 fF or more in the view (lane ``cfg_nodes``, ``cfg_entry[11]``, ``cfg_flag_near[8]`` and ``prof_node`` bits, top ``scan_in[4]`` to ``[15]``), since each view's check margins still hold the delay of the BUFx2 that drives the level's inputs in its own constraints.
Until the views are written again without it, allow at such an input about 3 ps of hold for each fF of the view's pin capacitance at SS, 2 ps at TT and 1 ps at FF.
The top's setup figure is ``rst_n`` alone, whose arc comes from the block's bound on its asynchronous reset, and the top's view has no hold arc on it.
The top's outputs from the lanes (``scan_out[4]`` to ``[15]``) leave up to 6.2 ps early in the view at SS, because the lane views inside it were written from an ideal clock edge.
The views of both levels are written that way, and at the lane a 14 ps edge at ``clk`` delays every register by about 5 ps at SS in flat timing, so allow for your clock edge at the block's pin as well.
Every figure rests on the memories' typical-only timing model and is an estimate.

Since the views are written without a driver on any input (a 20 ps transition instead), the lane's views laid out on the new clock tree came within 7.7 ps of flat timing at every port and corner, and passed the 10 ps bound (run record "Timing abstracts against flat timing", section on views written without the driver).
Their difference is the same at every port, from the edge at ``clk``: they assume 20 ps there, and with an ideal edge flat timing reaches the registers about 7 ps sooner.
The table above is of the clean build's views, whose check margins still held the driver's delay.

What is not signed off
----------------------

The block is not signed off yet, at either stepping.
The README's status table gives every target against its measured result and run.
The RTL changed after the layouts below were built: the traceback writes its entries into the lane's edge memory so that the four walks run side by side, the port handshakes are cleared from the reset synchronizer, and ``flag_margin`` resets to 8.
The lane's ports and the block's pins are the same, but every layout figure in these notes, the timing views and the power table come from the RTL before that change, and the layout of the present RTL has not yet been signed off.
The lane of the present RTL signs off open at both steppings (the clean build of ``f2b30de`` resumed at ``80ad184``): every check passes but ``rtl``, whose random runs stand on a ``tool:`` row with the project's own lockstep run in their place; the top of the present RTL has not been routed through sign-off.
Stepping A's lane passes sign-off with every project check (clean builds of ``4eb2bd0`` and ``c672eb1``).
Stepping A's top has passed every sign-off check on a layout built by hand from a routed database (the touch-up of ``959e43f``), but flat timing of that layout with the lanes as gates still missed by 0.4 ps into lane 1's scan inputs, and no clean build has carried the top through sign-off.
The top of stepping B has not been routed, and no hand-off view of stepping B has been built.
Its sign-off holds its data transitions to the 80 ps of its own constraints, while the locked limits that it shares with stepping A state 120 ps.
Take the views of the latest ``make handoff`` as preliminary until the README reports SIGNOFF PASS at every level for the stepping that you use.
