Lane hold between global and detailed routing
==============================================

On the lane's fourth pass (lane at ``61bf9a9``) the global-route stage read a hold WNS of -4.6 ps, and the post-route repair read -38.1 ps on the extracted wires and then inserted 774 hold buffers.
The two figures come from different corners.
The global-route stage opens its database with the slow views alone, so ``grt.json`` gives hold at SS.
The post-route repair loads SS and FF, and every endpoint below zero is at FF (882 there, none at SS).
At SS the extracted wires read +2.8 ps, better than the global-route estimate.
The FF misses were already there at the clock-tree stage, which also times SS alone.

What was run
------------

Every figure below comes from OpenROAD sessions at one thread on the fourth pass's own databases, with the libraries, constraints and wire RC read as the post-route repair reads them (SS and FF loaded, ``func.sdc`` read before the parasitics, ``set_wire_rc -clock -layer M5``).
The scripts were scratch scripts and are not in the repository.

- ``routed.odb`` with ``eco_before.spef`` read at both corners.
- ``grt.odb`` with the placement estimate, then routed globally again with the lane's layers and adjustments and timed with ``estimate_parasitics -global_routing``.
- The same ``grt.odb`` with whole-design SPEFs that take the clock nets (the 1,629 nets of clock type) from one source and every other net from another. The global-route estimate was written as SPEF for this.
- ``grt.odb`` with ``eco_before.spef``, which gave the routed figures to the hundredth of a picosecond, so the two databases share one netlist.

Hold by corner
--------------

From the flow's logs::

    grt.json:  "hold_wns_ns": -0.004633071704063241
    eco.log:   worst slack min -38.07
    eco.log:   [INFO RSZ-0046] Found 1864 endpoints with hold violations.

From the sessions::

    placement SS hold WNS 14.21 ps, 0 failing endpoints
    placement FF hold WNS -35.41 ps, 756 failing endpoints
    global SS hold WNS -7.88 ps, 25 failing endpoints
    global FF hold WNS -47.47 ps, 928 failing endpoints
    routed_extracted SS hold WNS 2.76 ps, 0 failing endpoints
    routed_extracted FF hold WNS -38.07 ps, 882 failing endpoints

==================================  ============  =============  ===============
Parasitics on the same netlist      SS hold       FF hold        FF inside 15 ps
==================================  ============  =============  ===============
tree-stage estimate (placement)     +14.2 ps, 0   -35.4 ps, 756  1,706
global-route estimate               -7.9 ps, 25   -47.5 ps, 928  1,759
extracted (``eco_before.spef``)     +2.8 ps, 0    -38.1 ps, 882  1,867
==================================  ============  =============  ===============

The count after each WNS is the number of failing endpoints.
The last column counts endpoints under the 15 ps repair margin, which is what the repair's 1,864 counts (it counts after its port-register and transition steps).
The fresh global route gives -7.9 ps at SS against the flow's -4.6 ps, which was taken on the stage's incremental route after its design repair.

The FF endpoints are mostly memory inputs.
Of the 1,867 inside the margin on extracted wires, 998 are memory inputs (497 pointer, 334 checkpoint, 133 edge and 34 tile memory pins), 561 are register D pins and 308 scan inputs.
398 of the 400 worst FF paths end on a memory input, 386 of them on ``wd_in``.

Cause
-----

The memories have a typical view only, so their 50 ps input hold is the same at FF as at SS, while the data paths and the clock tree at FF take between half and three fifths of their SS delay.
On the 100 worst FF paths the memory's clock comes 69 ps after the clock of the register that writes it at FF (120 ps at SS).
On every one of the 100 paths the memory's clock runs through the register tree's balancing chain (``delaybuf_96`` to ``delaybuf_102``, 119 ps at FF on the worst path), while the write-data register hangs under a clock gate on the other side of the tree.
The record *Clock trees of both levels* planned the memory clock a little before its registers, and on these paths it comes after them.
At SS the data delay covers that skew plus the 50 ps, and at FF it does not.

The worst path at FF on the extracted wires::

     342.634 ^ u_core.u_ckpt.g_ram[1].u_ram.u_ram/clk (fakeram_256x128)
       6.000  348.634   clock uncertainty
      -3.589  345.045   clock reconvergence pessimism
      50.000  395.045   library hold time
     -38.069   slack (VIOLATED)

Its launch clock reaches ``u_core.u_ckpt.g_ram[0].u_ram.wdata[42]`` at 284.2 ps, and the data arrives at 357.0 ps.

Path components
---------------

Means over the 100 worst FF paths after routing, in ps.
"Checks" is uncertainty, reconvergence credit and library hold together, and slack is launch plus data less capture and checks.

==========================================  =======  ======  ========  ======  =======
Corner and parasitics                       launch   data    capture   checks  slack
==========================================  =======  ======  ========  ======  =======
SS, global-route estimate (stage's view)    500.7    198.8   637.0     48.0    +14.5
SS, extracted                               466.6    191.6   586.8     48.1    +23.3
FF, tree-stage estimate                     288.3    95.1    352.8     52.3    -21.7
FF, global-route estimate                   293.7    97.2    372.5     52.4    -34.0
FF, global-route estimate read as SPEF      292.6    96.2    371.2     52.4    -34.7
FF, clock extracted, data global route      272.7    96.1    342.0     52.4    -25.7
FF, clock global route, data extracted      292.6    93.8    371.2     52.4    -37.2
FF, clock tree-stage, data extracted        288.3    93.6    352.8     52.3    -23.2
FF, extracted                               272.7    93.6    342.0     52.4    -28.1
==========================================  =======  ======  ========  ======  =======

From the stage's view to the repair's, these paths lose 42.7 ps.
The corner alone (global-route estimate, SS to FF) takes 48.6 ps of it.
The data delay falls by 101.7 ps while the gap between the capture and launch clocks closes by only 57.5 ps, and the reconvergence credit shrinks by 4.4 ps.
The wires then give 5.9 ps back at FF (6.6 ps against the estimate read as SPEF).
Against that SPEF the clock wires give +9.0 ps and the data wires -2.4 ps, which add up to the 6.6 ps.

Split of the clock change at FF from the global-route estimate to the extracted wires, below the branch point of each path.
"Leaf" is the net that drives the clock pin together with its driver, and "upper" is every stage above it.

==========================  ===========  ===========
Item (ps)                   launch side  capture side
==========================  ===========  ===========
upper tree, wires           -11.5        -15.3
upper tree, drivers         -8.2         -11.9
leaf, wire                  -0.3         -1.1
leaf, driver                -0.3         -1.4
shared part of the tree     -0.8         -0.8
total                       -21.0        -30.5
==========================  ===========  ===========

The data side changes by -0.5 ps in its wires and -3.0 ps in its cells.
The upper clock nets carry the move, above all the long ones.
The trunk from the port buffer through the clock-net repair's buffers (``clk_port_root`` and ``net42976`` to ``net42981``) and the register-tree nets that feed the memory buffers read up to 70% more load on the global-route estimate than extracted (``net42976`` 17.4 fF against 10.3 fF, ``clknet_4_1__leaf_clk_port_root_regs`` 42.1 fF against 32.6 fF).
The capture side moves more because the memory's path has more of that wire.

Wire estimates
--------------

The global-route estimate charges too much wire on every class of net, clock and data alike, because its routes are longer than the detailed ones (973,664 um in the global route's report against 796,830 um after detailed routing).
The tree stage's estimate with ``set_wire_rc -clock -layer M5`` stays close.
Wire capacitance summed from the SPEFs, with the ratio to extraction in parentheses:

=============================  ======  ====================  =====================  ==========
Net class                      nets    tree-stage estimate   global-route estimate  extracted
=============================  ======  ====================  =====================  ==========
clock, other tree nets         482     2,114 fF (1.05)       2,376 fF (1.18)        2,021 fF
clock, leaf nets               1,031   3,912 fF (1.06)       4,503 fF (1.22)        3,692 fF
clock, delay chain             103     343 fF (1.12)         387 fF (1.26)          306 fF
clock, memory buffer outputs   13      5.7 fF (1.40)         9.2 fF (2.26)          4.1 fF
data                           99,357  125,414 fF (0.99)     148,196 fF (1.17)      126,136 fF
=============================  ======  ====================  =====================  ==========

So the global-route estimate of clock wires is pessimistic for hold (and for setup, -73.0 ps there against -47.6 ps extracted), and its data wires are a little optimistic for hold.
Neither explains the FF misses.
The tree stage's clock estimate is about 5 ps optimistic for hold on the worst FF paths (-23.2 ps with its clock wires against -28.1 ps extracted), because it puts the launching registers' clocks, which sit below gates, 15.7 ps later than extraction does and the memories' clocks only 10.8 ps later.

Proposed fix
------------

- Load both corners from the clock-tree stage on. Today ``open_stage`` reads the slow views only, so the tree stage repairs hold at SS and the global-route stage reports SS. With SS and FF loaded as the post-route repair loads them, the tree stage would have seen -35.4 ps and 1,706 endpoints inside its margin at FF and placed their buffers before routing, and ``grt.json`` would report the corner that the repair works on.
- Bring the memory clocks ahead of their write-data registers, as the clock-tree plan intended, for example by feeding the memory buffers from a point above the register tree's balancing chain. That takes the hold load off the 998 memory inputs at its source, but it also takes setup time from the write paths into the memories and gives it to their read paths, and neither was measured.
- Leave the clock wire RC as it is for hold. A non-default rule or routing the clock nets first would bring the global-route estimate nearer extraction, but the estimate errs on the safe side for hold, and extraction moves hold by only +4 to +11 ps.

Trial of the first fix
----------------------

The tree stage's hold repair was run again on ``cts.odb`` with SS and FF loaded and the placement estimate, with the stage's own margin (15 ps) and buffer limit, and nothing was legalized or saved::

    tree_before FF hold WNS -35.40 ps, 756 failing endpoints
    [INFO RSZ-0046] Found 1710 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2411 hold buffers.
    tree_after SS hold WNS 27.49 ps, 0 failing endpoints
    tree_after FF hold WNS 15.00 ps, 0 failing endpoints
    wns max -24.51

Setup on the placement estimate stayed at WNS -24.5 ps and TNS -5.02 ns.
The 2,411 buffers come on top of the 3,541 that the stage inserted at SS, against 774 in the post-route repair, so the stage would add more buffers than the repair does now.
Whether the post-route repair then has less to do, and what legalizing and routing the buffers cost in setup, was not run.

What was not checked
--------------------

- The first fix was tried only as far as the repair on the placement estimate above. The memory feed and the clock wire rule were not tried, and the setup cost of moving the memory feed is unknown.
- A first attempt read SPEFs that held only the clock nets or only the data nets. The nets missing from each file then appeared to be timed with no wire at all (setup WNS +18.3 ps and SS hold -57.3 ps with only the clock nets read), so those results were discarded and whole-design SPEFs were used.
- The global-route estimate read back as SPEF differs from the estimate in memory (hold WNS -9.8 against -7.9 ps at SS, setup WNS -56.3 against -73.0 ps). On the 100 worst FF paths the two differ by 0.7 ps of slack, and the clock and data split is measured against the SPEF version.
- Only the 400 worst paths at each corner were taken apart, and the three SS paths that start at an input port were left out.
- The clock nets' routed layers and their resistance and capacitance per micron were not measured.
- Only the fourth pass was examined. The third pass's move (-5.1 to -46.6 ps) is likely to have the same cause, but it was not timed per corner.
