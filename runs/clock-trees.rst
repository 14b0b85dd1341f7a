Clock trees of both levels
==========================

Both trees are built by ``flow/lib/cts.tcl`` on the placed databases at SS, 8 threads for the lane and 4 for the top, with the flow of ``afa9031``.
Figures are from the flow's own reports and ``scripts/check_targets.py``, with parasitics estimated from placement.

Draft tree of the lane
----------------------

The first tree took the stock settings: sinks in clusters of 20 within 50 um, memories hung afterwards on the nearest leaf net, and the clock port driven straight by its port driver.

::

     2   41.2  332.8  128.6  128.6 ^ clk (in)
     1    6.6   27.1   77.9  206.5 ^ delaybuf_88_core_clk/Y (BUFx12f_ASAP7_75t_R)
   ...
    17   23.9   58.1   94.6  709.7 ^ clkbuf_leaf_59_clk_regs/Y (BUFx8_ASAP7_75t_R)

The clock port carried 41 fF of trunk, so its slew was 333 ps.
The tree builder balanced the register tree against the clock gates' subtrees with eight delay buffers, and register arrivals ran from 604 to 877 ps.
Memories hung on the nearest leaf net saw slews up to 504 ps, since the leaf's driver could stand 80 um from the memory's clock pin.
169 clock pins were over the 60 ps limit.

Fix
---

- A BUFx16f stands at the clock port and drives the whole tree.
- Each clock gate is sized to its load (x2 up to 8 sinks, x3 up to 24, x4 above).
- Clusters of 12 sinks within 30 um, with balanced levels.
- Each memory hangs on a free branch (no clock gate above it), on the net one level above a leaf, through a BUFx8 placed beside its clock pin.
  Its clock then comes a little before the registers that feed it, which helps the memories' 50 ps input hold.
- At the top, the lanes' clock pins are taken off the tree builder and fed from the port's buffer through one buffer in the column and one beside each lane.
  A chain of buffers between the port's buffer and the rest of the top's tree is lengthened until the top's registers stand level with the lanes' registers, whose insertion delay the lane's timing view gives as its clock tree path (643 ps at SS).

Results
-------

=================================  ================  ======================================
Figure (SS, placement parasitics)  Lane, draft tree  Lane, this tree
=================================  ================  ======================================
register clock arrivals            604 to 877 ps     509 to 694 ps
clock pins over 60 ps              169               66 (worst 89 ps)
WNS after repair                   -0.075 ns         -0.056 ns
TNS after repair                   (not kept)        -21.8 ns
hold WNS after repair              +0.03 ps          -0.6 ps
port registers' spread             (not measured)    517 to 645 ps (SS), 308 to 377 ps (FF)
=================================  ================  ======================================

At the top the chain took nine BUFx4:

::

   Chain of 0: top registers at 538.2 ps, block registers at 912.8 ps
   ...
   Chain of 9: top registers at 903.4 ps, block registers at 886.2 ps

After repair the top reads WNS -0.015 ns and hold -1.6 ps at SS, with the lanes by their tree-stage views.

Open
----

- The lane's port registers spread 128 ps at SS, and the furthest stands 86 ps from the mean, against the 53 ps (5% of the period) that sign-off allows.
  The late ones sit below clock gates; the fix is not made yet.
- 66 lane clock pins are over 60 ps at SS with placement parasitics; sign-off judges clock slew at the typical corner.
- The register-to-clock-gate check sees the gates' clock pins up to 320 ps before the registers, so enable paths have that much less time.
- Hold was repaired at SS only in this stage; both corners are repaired after routing.
