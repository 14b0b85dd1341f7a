Clock-path transition at the top's trunk and split buffers
==========================================================

The constraints hold every pin on a clock path to 60 ps (``set_max_transition -clock_path 60``, both modes).
A run of ``161c4db`` from a clean checkout read two pins of the routed top over that limit at SS, in both modes::

   pdd_top:electrical:slew/func/SS: 2 pins over; worst clkbuf_0_clk_port_root/A 0.07851 ns (at most 0.06),
     slewbuf_split_7020060/Y 0.07082 ns (at most 0.06); 2 are over the SDC's limit on clock paths
   pdd_top:electrical:slew/shift/SS: the same two pins

Neither that layout nor its logs are on this machine, so the causes below are read from the flow and measured on a
placed top of the present RTL, not on the failing layout.

The tree's top: ``clkbuf_0_clk_port_root/A``
---------------------------------------------

The clock stage (``flow/lib/cts.tcl``) buffers the port where it enters (``clkbuf_port``, BUFx16f at the die's south
edge), builds the register tree, splits its slow nets, and then puts a chain of BUFx8 buffers between the port's
buffer and the tree, so that the top's registers come level with the lanes' (``cts_chain_offset_ps``).
The chain stood at the port, so its last BUFx8 drove the whole wire from the die's edge to the top nodes of the tree,
and the split step, which runs before the chain and leaves the port buffer's net alone, never read that wire.

A first trunk (``2ebda99``, ``d1eba21``) halved the port buffer's net towards its loads' centre until its pins read
35 ps on placement estimates.
The trunk of the present flow (``aef4427``, ``flow/lib/clock_trunk.tcl``) replaces it, for two faults that the
clean build of ``1554d54`` showed (below).
The port buffer's tree loads (all but the lanes' feed) move to a head buffer 5 um from the port's buffer; the loads are
grouped by place (``cts_trunk_group_um``, 20 um), and each group gets a branch of N BUFx16f spaced evenly between the
head and the group's centre, the same N on every branch, so that every load of the tree keeps one depth.
N grows from 0 until every trunk pin reads within 35 ps at SS on placement estimates (``cts_trunk_slew_aim_ps``, 25 ps
inside the limit), timed after a full timing update.
The delay chain then goes in front of the head, beside the port, and drives only the head.
The lane has no hardened blocks and takes none of this.

Both earlier versions of the clock stage ran on one placed top: the present RTL placed without timing as CI places it
(``make -C flow PLACE_TIMING_DRIVEN=0 LANE_VIEW_STAGE=global LANE_VIEW_MARGINS=0 top-place``, 3 threads), with timing
views of the lane written from the lane's clock-tree stage of the clean build of ``1554d54`` (``abstract.tcl``,
``STAGE=cts``, no margins).
Transitions are OpenSTA's at SS on placement estimates, read in a fresh session on every pin that the timer traces into
the clock network, after the clock stage:

==================================  ==============================  ==============================
                                    ``161c4db`` clock stage         ``1554d54`` clock stage
==================================  ==============================  ==============================
port buffer net's tree loads        ``wire6271/A`` 61.7 ps,         ``clkbuf_trunk_0/A`` 16.1 ps
                                    ``delaybuf_61_core_clk/A``
                                    50.2 ps (driven by the chain's
                                    last BUFx8)
trunk and chain, worst pin          ``clkbuf_chain_7/Y`` 47.3 ps    ``clkbuf_chain_0/A`` 30.1 ps
trunk buffers                       none                            1 (trunk's loads 24.4, 33.3 ps)
chain buffers                       8                               8
clock pins over 40 ps               59 of 7,616                     56 of 7,618 (worst
                                                                    ``clkbuf_feed_0/A`` 52.0 ps,
                                                                    the lanes' feed, unchanged)
setup / hold after the stage        -37.6 / +15.1 ps                -16.1 / +15.0 ps
==================================  ==============================  ==============================

On that placement the tree builder and the clock-net repair left two loads on the port buffer's net; in the failing
layout the pin over the limit was the root buffer's own input, whose driver that layout's report does not name.

The trunk in the clean build of ``1554d54``
-------------------------------------------

On the timing-driven placement of the clean build of ``1554d54`` (lane views of its own finished lane), the port
buffer's net held the tree's root, ``clkbuf_0_clk_port_root`` at (314.7, 138.0) um, and a balancing buffer,
``delaybuf_59_core_clk`` at (325.4, 15.7) um, on either side of the net's centre.
The trunk of ``1554d54`` put five buffers on it, and its last, ``clkbuf_trunk_4`` at (321.3, 72.9) um, stood halfway
between the two and drove both: halving towards the loads' centre never shortens such a net.
It stopped anyway, since each step read slews from before its own edit: its log read 12.6 ps on the root's input,
which a probe on the saved global-route database read at 51.0 ps on placement estimates and 44.1 ps on global-route
estimates (a scratch probe in a fresh session, 1 thread).
That detailed route was stopped at its 31st pass (1 violation left) when the session ended.

The trunk of ``aef4427`` on the same placed top (``cts.log``, then a probe on the saved stages):

==========================================  ==========================  =============================
                                            ``1554d54`` trunk           ``aef4427`` trunk
==========================================  ==========================  =============================
trunk buffers                               5 in one line               head and 2 a branch, 2 branches
``clkbuf_0_clk_port_root/A``, placement     51.0 ps                     26.6 ps
``clkbuf_0_clk_port_root/A``, global route  44.1 ps                     not read
worst trunk pin in the stage's own log      12.6 ps (stale)             28.9 ps (``clkbuf_trunk_1_1/A``)
chain buffers                               4                           6
tree stage setup / hold                     +0.2 / +14.8 ps             +4.3 / +15.0 ps
global route setup / hold                   +12.0 / +6.5 ps             +14.0 / +6.7 ps, no overflow
==========================================  ==========================  =============================

The build went on from the tree stage at ``aef4427`` (``make -C flow THREADS=10 top``); its detailed route ended with
0 violations after 27 passes (83 minutes).
On its routed database, with the parasitics that the post-route repair extracts first (``eco_before.spef``), the trunk's
pins read at SS (fresh session, full timing update)::

   clkbuf_port/A 23.8   clkbuf_trunk_head/A 16.2   clkbuf_trunk_1_1/A 28.7   clkbuf_trunk_1_2/A 32.0
   clkbuf_0_clk_port_root/A 36.0   clkbuf_chain_0/A 23.3   clkbuf_trunk_0_1/A 23.5

and ``check_targets.py`` on the same database and parasitics read 2 of 7,673 clock pins over 60 ps, both on the
lanes' feed, which the trunk does not touch: ``clkbuf_feed_1/A`` 63.3 ps and ``clkbuf_feed_3/A`` 62.9 ps (their
driver ``clkbuf_blocks`` is a BUFx24 at (306.8, 113.1) um).
Those two are before the post-route repair and the touch-up, which size clock drivers on the extracted wires.

After the post-route repair and its route (``eco.odb`` with ``eco_after.spef``, the same probe and check), the trunk
read ``clkbuf_0_clk_port_root/A`` 31.0 ps, ``clkbuf_trunk_1_2/A`` 30.4 ps and no trunk or chain pin more, and the check
read 6 of 7,673 clock pins over 60 ps: the four inputs of the lanes' feed buffers, ``clkbuf_feed_0/A`` to
``clkbuf_feed_3/A`` at 61.9 to 62.2 ps (driven by the BUFx24 ``clkbuf_blocks``, the largest of its family),
``wire16717/A`` 60.3 ps and ``clkbuf_leaf_43_clk_port_root_regs/A`` 60.1 ps.
The first touch-up round on these wires (log read at 20:17, while it routed its changes) sized nine data drivers in
its transition step, added no clock buffer, and split 61 data nets; ``clkbuf_blocks``, whose loads read up to 62.2 ps,
was not among the nets that its transition step listed over the limit, and why it was left out was not read.

Split buffers on clock paths: ``slewbuf_split_7020060/Y``
----------------------------------------------------------

The touch-up's split step (``flow/lib/touchup_repair.tcl``, ``split_slow_nets``) moves pins over 108 ps to a buffer
halfway along their net.
It took a net for a clock net by its database type, which a net that ``insert_buffer`` makes does not carry (a probe on
the placed top above read ``SIGNAL`` on the new net of a register clock pin), and it sized a new buffer only while the
setup slack through the net's driver gained, which a clock pin's transition does not move.
A BUFx4 put on a clock path so stayed a BUFx4 whatever its output read.

Fix (``1554d54``): a pin that the timer traces into the clock network counts as clock, and a new buffer on a clock
path, in the split step and in the clock step (``split_slow_clock_sinks``), steps up its family while its output or a
load pin reads over the clock step's aim (58 ps), keeping the last size that leaves its input net within the aim or no
worse than it was.
On the placed top above, the probe's BUFx4 on a far register's clock pin stepped to BUFx24 (the largest); that run
checks only that the step runs, since a placed top has no tree.
At the top the touch-up has not run with this change; the lane's rounds in the clean build of ``1554d54`` ran it and
added no clock buffer and split no net.

The lanes' feed: ``clkbuf_feed_0/A`` to ``clkbuf_feed_3/A``
------------------------------------------------------------

The lanes' clock pins stand at the lanes' south-east and south-west corners beside the column: at (285.3, 3.1),
(285.3, 223.2), (329.1, 3.1) and (329.1, 223.2) um on a placed top.
The clock stage gives each a block buffer 3 um outside the lane, puts the column buffer ``clkbuf_blocks`` (BUFx24, the
largest of its family) at their centre, near (307, 113) um, and gave each lane a feed buffer halfway along the
straight line between the two.
So the column net ran from the centre to four points about 55 um above and below it, and it was this net's far pins,
the feed buffers' inputs, that read 61.9 to 62.2 ps on the routed top above, while the feed nets stayed within the
limit.

Fix (``fe41095``, ``3ea8428``, ``space_block_feeds`` in ``flow/lib/clock_trunk.tcl``): each feed buffer stands on the
column buffer's line along the longer side of its way, so that the two feed buffers of each side stand together and
the column net spans two ways, not four; the feed nets take the short step to the side.
The share of the way at which they stand starts at half and falls by 0.05 down to 0.2, timed in full on placement
estimates after each step, until both nets read within the tree's aim (45 ps) or the slower of the two stops
improving; the depth of the lanes' clock is unchanged, and the chain in front of the tree balances its delays as
before.
On one placed top (scratch, lanes placed without timing as CI places them; the top's tree stage, which then stopped
in its hold repair on those untimed lane views, RSZ-0060), transitions at SS on placement estimates
(``cts.log``):

==========================  ===================================  ===================================
share of the way            straight line (``fe41095``)            on the column buffer's line (``3ea8428``)
==========================  ===================================  ===================================
0.50                        column 69.0 ps, feeds 36.6 ps        column 46.3 ps, feeds 41.6 ps
0.45                        column 61.1 ps, feeds 40.4 ps        column 42.5 ps, feeds 45.3 ps (kept)
0.40 to 0.20                not run                              column 38.9 to 26.6 ps, feeds 49.3 to 67.8 ps
==========================  ===================================  ===================================

The straight-line version stepped back to 0.50 since its aim then was 35 ps, which the feed nets left at 0.45; on
the routed top above the same column net read 62 ps where this estimate read 69.0 ps.

The touch-up's transition step and the clock-path limit
-------------------------------------------------------

The touch-up's transition step took its nets from ``report_check_types -max_slew -violators``.
That report lists no pin against ``set_max_transition -clock_path``: on the lane's tree stage of the clean build of
``3ea8428``, with the clock-path limit lowered to 30 ps in a probe session (placement estimates, SS and FF loaded),
it listed none of the 2,428 pins that the timer traces into the clock network over it, and 23 data pins.
So no clock pin between the clock limit and the data limit was ever sized at either level, and the top's first
touch-up round at ``2808442`` could not list ``clkbuf_blocks``.

Fix (``5667757``): ``clock_pins_over`` (``flow/lib/repair.tcl``) reads every clock-network pin against the limit that
the level's ``func.sdc`` sets (``clock_path_limit``, which fails where the constraints set none), and the touch-up
sizes those nets' drivers to 10% inside it in a gated step of its own (``clock_transition``) after the data nets'; the
closing round counts those pins as misses.
Stepping B's frozen tree is left out, and its ECO's reported clock figures now come from the same reading
(``d9c9989``).
On the same lane stage with the limit at 45 ps the step found 96 pins on 30 nets, sized 29 drivers (BUFx8 to BUFx12f,
BUFx12f and BUFx16f to BUFx24, some to the L or SL flavour at BUFx24, ICGs one size up) and left no clock pin over
it (probe session, 2 threads).

State
-----

Both pins stay open: no top with these changes has finished its layout, and neither sign-off row is measured.
On the routed top of the present flow the root's input reads 36.0 ps before its post-route repair and 31.0 ps after
it, and no trunk pin more; after the repair, the lanes' feed buffers' inputs read up to 62.2 ps, over the limit.
The split buffers come from the touch-up, whose first round on that top had not finished its route when these
records were landed; that round left the lanes' feed as it was.
