Timing abstracts against flat timing
====================================

The block hands chip integration a Liberty view of ``pdd_lane`` and of ``pdd_top`` at SS, TT and FF, written by ``write_timing_model`` in ``flow/lib/abstract.tcl`` with measured check margins and an early copy of each clock-to-output arc.
This record measures each view against flat timing of its own netlist and parasitics, port by port, on the clean build of stepping A (``df1ec4f``).
At the lane the views agree within 2.6 ps on average, every output within 0.2 ps and every input with a pin load under 2 fF within 4.8 ps of optimism, but a few heavily loaded inputs are up to 28.2 ps optimistic for hold at SS.
At the top the same cause reaches 22.7 ps on the scan inputs that feed the lanes, and ``rst_n`` carries the block's own reset exception.
``make abstract-accuracy`` fails on both levels for these reasons.

Method
------

``scripts/abstract_accuracy.py`` times each level twice at each corner in ``sta``, two sessions of two threads at once, and compares the two port by port.
The flat side links the level's gate netlist and reads its SPEF.
For the top, each of the four lane instances links to the lane's netlist and reads the lane's SPEF under its own path, as the flat timing check does.
The abstract side links a one-cell wrapper around the Liberty cell, written from the view's own pins.
Both sides read the same constraints, written by the script into its report folder:

=============================  ========================================================================
Item                           Setting
=============================  ========================================================================
clock                          ``clk`` at 1066.6 ps, ideal at the port (no latency, no transition), propagated inside
inputs                         20 ps transition, input delay 0 from ``clk``
outputs                        2 fF, output delay 0 from ``clk``
mode                           ``scan_en`` held at 0, as in mode ``func``, which the views are written in
variation                      5% early and late on cells and nets, 10% on the memories
uncertainty and exceptions     none
=============================  ========================================================================

Each input gives its worst setup and hold slack over every path that starts there, and each output its latest and earliest arrival.
A difference is the abstract's figure minus the flat one.
Optimism is how much better the abstract looks: more slack at an input, a later early arrival or an earlier late arrival at an output.
A corner fails when any port is more than 10 ps optimistic (``--bound-ps``), when one side times a port or a quantity that the other does not, on any tool error, unparsed port line, missing file or time-out, or when a loaded net lacks parasitics.
A port that neither side times passes only where the netlist holds it constant or leaves it unconnected.

The clock has to be propagated on the abstract side too.
With an ideal clock, OpenSTA takes the view's clock tree insertion (``min_clock_tree_path``, ``max_clock_tree_path``) back out of every arc, and in a trial without derates a lane output then left at 97.6 ps instead of 672.0 ps.

Inputs of the run
-----------------

The clean build's databases were linked into a scratch build folder and nothing was copied into the repository.
The lane's views are the clean build's own (``pdd_lane_SS.lib`` and so on, written at ``df1ec4f``).
The top's views did not exist for that build, so they were written on its top database with the lane's views by::

   BUILD=<scratch>/build python3 scripts/handoff.py --only pdd_top_a --threads 2 --build <scratch>/build --signoff <scratch>/build/signoff --out <scratch>/build/handoff
   HANDOFF PASS: 1 deliveries

``flow/lib/abstract.tcl`` is unchanged since the clean build, and each top view took under a minute.
The flat side read each level's ``final.spef``, from which the views are written.
The sign-off runs' ``SS.spef``, ``TT.spef`` and ``FF.spef`` of each level differ from ``final.spef`` only in the date line, since ASAP7 has one set of extraction rules, so every corner used the same parasitics.
A trial at SS with the lane's sign-off SPEF gave the same figure at every port.
Every loaded net was annotated at both levels (454 unannotated drivers at the lane and 2,158 in the flat top, none with a load).
The measurement ran as ``make abstract-accuracy`` in a copy of the working tree with ``build`` pointing at the scratch folder, and took about 8 minutes.

Results
-------

Differences in ps, abstract minus flat, from that run.
The worst column is the signed difference of largest size, and the last two give the largest optimism and the largest pessimism over all ports.

=====  ======  ========  =====  ======  ===========  ===========  ==============  ========
Level  Corner  Quantity  Ports  Worst   Mean (abs)   Optimistic   Pessimistic     Verdict
=====  ======  ========  =====  ======  ===========  ===========  ==============  ========
lane   SS      setup     712    -38.8   2.4          1.4          38.8            FAIL
lane   SS      hold      712    +28.2   1.6          28.2         1.9
lane   SS      late      106    -0.2    0.1          0.2          0.0
lane   SS      early     106    -0.1    0.1          0.0          0.1
lane   TT      setup     712    -21.5   1.3          3.3          21.5            FAIL
lane   TT      hold      712    +16.4   1.9          16.4         3.7
lane   TT      late      106    -0.2    0.1          0.2          0.0
lane   TT      early     106    -0.1    0.1          0.0          0.1
lane   FF      setup     712    -12.9   1.8          4.0          12.9            PASS
lane   FF      hold      712    +10.0   2.6          10.0         3.9
lane   FF      late      106    -0.2    0.1          0.2          0.0
lane   FF      early     106    -0.1    0.1          0.0          0.1
top    SS      setup     152    +39.3   3.2          39.3         28.5            FAIL
top    SS      hold      151    +22.7   1.8          22.7         2.8
top    SS      late      126    -6.2    0.8          6.2          0.0
top    SS      early     126    -4.8    0.6          0.0          4.8
top    TT      setup     152    +29.8   2.3          29.8         14.5            FAIL
top    TT      hold      151    +11.5   2.4          11.5         3.3
top    TT      late      126    -4.8    0.6          4.8          0.0
top    TT      early     126    -3.5    0.5          0.0          3.5
top    FF      setup     152    +23.9   2.5          23.9         6.4             FAIL
top    FF      hold      151    +6.8    2.8          6.8          3.6
top    FF      late      126    -3.9    0.5          3.9          0.0
top    FF      early     126    -2.8    0.4          0.0          2.8
=====  ======  ========  =====  ======  ===========  ===========  ==============  ========

The lane compares 818 ports at each corner (712 inputs, 106 outputs), and no port is timed on one side only.
Neither side times ``scan_en``, the seven outputs tied low (``aln_data[8]`` to ``[12]``, ``post_data[31]``, ``post_data[63]``) or the four unconnected inputs ``env_data[60]`` to ``[63]``.
The lane at FF passes at 9.96 ps on ``cfg_nodes[4]``.
The top compares 278 ports (152 inputs, 126 outputs), and ``rst_n`` is timed for hold on the flat side only.
Neither side times ``scan_en`` or the 25 stream data outputs tied low.
Both views also list ``VDD`` and ``VSS`` as input pins without arcs, which the netlists do not have.

The five worst ports at SS, by their largest difference:

=====  ==================  ============================  ============================  ================
Level  Port                Setup (flat / abstract)        Hold (flat / abstract)         Pin load (fF)
=====  ==================  ============================  ============================  ================
lane   ``cfg_nodes[4]``    1342.9 / 1304.1 (-38.8)       -409.8 / -381.5 (+28.2)       9.05
lane   ``cfg_nodes[3]``    1368.0 / 1336.7 (-31.3)       -435.1 / -412.1 (+23.0)       7.25
lane   ``cfg_nodes[1]``    1369.9 / 1344.1 (-25.8)       -426.7 / -407.8 (+18.9)       5.80
lane   ``cfg_entry[11]``   1363.2 / 1346.6 (-16.6)       -420.9 / -409.9 (+11.0)       3.48
lane   ``prof_node[206]``  1325.6 / 1315.6 (-10.0)       -377.7 / -371.5 (+6.2)        2.40
top    ``rst_n``           1737.5 / 1776.8 (+39.3)       -819.2 / not timed            0.82
top    ``scan_in[5]``      1294.6 / 1266.1 (-28.5)       -413.1 / -390.4 (+22.7)       8.46
top    ``scan_in[4]``      1292.0 / 1266.1 (-25.9)       -393.4 / -373.4 (+20.0)       7.84
top    ``scan_in[12]``     1307.7 / 1282.8 (-24.9)       -410.3 / -391.7 (+18.6)       6.97
top    ``scan_in[14]``     1338.0 / 1316.1 (-22.0)       -442.0 / -424.9 (+17.1)       6.78
=====  ==================  ============================  ============================  ================

At TT and FF the same heavily loaded inputs and ``rst_n`` lead with smaller differences, and at FF the lane's ``scan_in[1]`` and ``prof_valid`` enter the list at +4.0 ps of setup optimism.

Causes
------

Driver delay inside the check margins.
``abstract.tcl`` measures each input's margin from the arrival at the port, which in OpenSTA is the input delay alone.
The load-dependent delay of the BUFx2 that the level's constraints put on the port lands on the next point of the path, so it stays in the margin.
A chip top then adds its own driver's delay at the view's pin capacitance, so the driver is counted twice, which makes hold optimistic and setup pessimistic.
The error grows with the pin load, about 3 ps of hold for each fF at SS, and no input under 2 fF is more than 4.8 ps optimistic at the lane or 4.6 ps at the top, at any corner.
On ``cfg_nodes[4]`` the flat path with the BUFx2 shows it::

   point cfg_nodes[4] arrival 0.000000
   point wire8992/A arrival 25.933790
      8.9   57.0   25.9   25.9 v cfg_nodes[4] (in)

The view's hold margin there is 381.5 ps, which is that flat path's slack of -381.5 ps with the 25.9 ps still in it.
With the BUFx2 on every input on both sides (``--driver BUFx2_ASAP7_75t_R``), the lane at SS still reads 24.2 ps of hold optimism on ``cfg_nodes[4]``, the driver counted twice.
At 20 ps the remainder comes from the BUFx2's slower edge (57 ps) at the 9 fF pin, which the scalar check arc keeps.
The top's scan inputs to the lanes carry 5.9 to 8.5 fF of wire, and the top's views have the same fault, since the same script writes them.
The fix belongs in ``abstract.tcl``: take the margin from the first pin behind the port, or measure it with a transition on the inputs instead of a driving cell.
It was not made in this run.

Reset of the top.
The block's constraints bound ``rst_n`` with ``set_max_delay 1000 -ignore_clock_latency`` and drop its hold check, since the pin is asynchronous and synchronized inside.
The view's only arc on ``rst_n`` is the setup arc measured under that bound.
The context here has no exceptions and times ``rst_n`` as the data input of the synchronizer, so setup differs by 23.9 to 39.3 ps and hold is timed on one side only.
The integration notes already say that you need not time ``rst_n`` against ``clk``, so this difference is expected, but the check reports it as a failure.

Clock-to-output of the top.
The top's outputs from the lanes (``scan_out[4]`` to ``[15]``) leave up to 6.2 ps earlier in the view than flat at SS.
The top's views are written with the lane views inside, and the lane views are written from an ideal edge at the lane's ``clk`` pin.
In the block that pin sees a 14 ps edge, and flat, lane 1's ``scan_out[0]`` driver switches at 1123.0 ps where the top with the lane views gives 1118.1 ps.
The lane's own outputs agree within 0.2 ps, since the context drives its clock port with the same ideal edge.
Flat timing of the lane alone with a 14 ps edge at ``clk`` (one extra session at SS, not part of the check) moves the late arrival of all 106 outputs 5.3 ps later and the early one 4.8 ps later, and lowers the hold slack of all 712 inputs by 5.3 ps, which no view follows::

   scan_out[0]    late 888.2 -> 893.6   early 762.6 -> 767.4
   scan_in[1]     setup 1361.0 -> 1365.9   hold -418.4 -> -423.7

The check on a bad view
-----------------------

The check was run at SS on two lane views made wrong on purpose.
With the FF view read as the SS view, all 818 ports fail, 712 inputs on hold and 106 outputs on their late arrival::

   FAIL  pdd_lane SS: 818 ports compared, 0 timed on one side only; most optimistic (ps) setup -41.3, hold +197.5, late +399.8, early -233.3

With the SS view's hold arc on ``env_data[59]`` lowered by 15 ps, that port joins the failures at 13.4 ps, beside the four heavily loaded inputs above::

   hold: env_data[59] is 13.4 ps optimistic

What was not measured
---------------------

Stepping B's views are not built and were not measured.
Only mode ``func`` was measured, since the views are written in it.
The context uses one input transition and one output load, and no clock edge at the port.
The check arcs are scalar, so a slower edge at an input moves flat timing and not the view, and a real clock edge at ``clk`` delays the insertion in flat timing by about 5 ps at 14 ps, as shown above for the lane.
The comparison takes the worst path at each port and says nothing of paths behind it.
The top's views come from this scratch run on the clean build's databases, not from a ``make handoff`` of a full build, and no sign-off was run on them.
Every figure rests on the memories' typical-only timing model and is an estimate.

Views written without the driver
--------------------------------

Since ``0827819`` the views' constraints set a 20 ps input transition on every input, ``clk`` among them, in place of the BUFx2 driver.
The lane laid out again on the new clock tree (scratch clone with the flow of ``8fa718b``, ``runs/closure-clock-nets.rst``) wrote its views that way, and ``make abstract-accuracy`` on them passed at every corner::

   PASS  pdd_lane SS: 818 ports compared, 0 timed on one side only; most optimistic (ps) setup +7.0, hold -7.7, late -7.6, early +6.9
   PASS  pdd_lane TT: 818 ports compared, 0 timed on one side only; most optimistic (ps) setup +6.6, hold -7.3, late -7.1, early +6.5
   PASS  pdd_lane FF: 818 ports compared, 0 timed on one side only; most optimistic (ps) setup +5.7, hold -6.2, late -6.1, early +5.6
   ABSTRACT ACCURACY PASS: pdd_lane, 3 corners

The differences are now the same at every port (mean equal to worst at SS: setup 7.0, hold 7.7, late 7.6, early 6.9 ps).
The views are written for a 20 ps edge at ``clk``, and the measurement's context drives ``clk`` with an ideal edge, so every register of the flat side is reached about 7 ps sooner than the views assume; inputs then look 7 ps better for setup and worse for hold in the view, and outputs leave 7 ps later.
The driver's error of up to 28.2 ps at heavily loaded inputs is gone.
The top's views on the new tree have not been written or measured.
