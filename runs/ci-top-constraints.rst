CI constraint check at the top
==============================

CI places both levels without timing (``PLACE_TIMING_DRIVEN=0`` in ``build/check``), and the top was placed there without a timing view of the lane.
``check_constraints`` then returned at the top without checking anything, and the early sign-off of the top ran on its synthesized netlist with the lane as its RTL ports (``-D lane=rtl``).
Without a Liberty view of the lane, sign-off does not judge unconstrained endpoints, unclocked registers, the paths at the lane's pins or whether an exception matches a path.
On a netlist whose chains are not stitched it does not judge the scan outputs' delays either.
An edit of the top's constraints that left a register or the scan outputs unconstrained therefore passed CI and would have shown only in the full sign-off.

Fix
---

CI now writes timing views of the lane at SS, TT and FF from its own placed lane (``make lane-views``, with ``LANE_VIEW_STAGE=global LANE_VIEW_MARGINS=0``).
They hold the timer's own arcs without the measured check margins and early clock-to-output arcs, which a constraint check does not read.
A view with them took 2 min 49 s a corner at 4 threads, against 25 s without them.
The top's global placement now depends on the lane's SS view in every build, so ``check_constraints`` times the paths at the lane's pins and judges every endpoint of the top.
The early sign-off of the top runs on CI's placed top (``build/check/pdd_top/global.odb``) with the same views, which ``signoff/pdd_top_lane_check.toml`` names (``-D lane=check``).
A session started by hand without a lane view still runs the check, and skips only the endpoints whose every path starts at a block without a view, with a note of how many.

Runs
----

Every run used 4 threads and a scratch build folder.
The changed part of CI was run as::

   make early CHECK_BUILD=<scratch>/build CHECK_OUT=<scratch>/signoff THREADS=4

Each edit of ``flow/pdd_top/func.sdc`` was made in a scratch copy of the working tree (``640f09a`` with this change) and run as::

   make top-global CHECK_BUILD=<scratch>/build THREADS=4
   signoff run signoff/pdd_top.toml -j 4 -D lane=check -D build=<scratch>/build -D stage=global \
     --early <scratch>/build/pdd_top/global.odb --out <scratch>/signoff/pdd_top.early

The runs before the change used a second copy with the previous ``Makefile``, ``flow/Makefile`` and ``flow/lib/checks.tcl``, no lane views, and the previous early run on ``pdd_top/synth.v`` with ``-D lane=rtl``.
A failing flow saves no database, so the early runs of those edits read the top as placed with the unchanged constraints, on which untimed placement does not depend.

On the unchanged constraints, before::

   Note: constraints are not checked here, since .../pdd_lane/pdd_lane_SS.lib is not built
   PASS  constrained  12 of 12 items passed, 40 s
           note: there is no Liberty yet for pdd_lane (no lib given), so its paths, unconstrained endpoints and unclocked registers were not judged

and after::

   Constraints: every endpoint is constrained
   PASS  constrained  19 of 19 items passed, 48 s
   figures: timed_endpoints=28566 exceptions=6 excepted_endpoints=4 max_delays_ns=6

=============================================  ==============  =============  ==============  =============
Edit of ``func.sdc``                           Flow, before    Early, before  Flow, after     Early, after
=============================================  ==============  =============  ==============  =============
both ``set_output_delay`` lines of             not checked     PASS           FAIL            FAIL
``scan_out*`` removed
``set_false_path -hold`` from ``rst_n``        not checked     PASS           FAIL            PASS
without ``-hold``
``-to [get_ports m_axis_tvalid]`` added to     not checked     PASS           PASS            FAIL
the hold false path (matches no path)
``scan_in*`` misspelt in the ``-max`` input    FAIL            FAIL           FAIL            FAIL
delay (matches no port)
``m_axis_tready`` left out of                  not checked     FAIL           PASS            FAIL
``stream_inputs``
=============================================  ==============  =============  ==============  =============

The lines after the change, in the order of the table::

   Unconstrained or unclocked: scan_out[0], scan_out[10], scan_out[11], ..., scan_out[8], scan_out[9]
   FAIL  constrained  18 of 19 items passed, 37 s
           fail output_delay/func: 20 outputs have no set_output_delay: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 15 more

   Unconstrained or unclocked: u_reset.u_sync.stage1$_DFF_P_/D

   FAIL  exceptions   2 of 3 items passed, 41 s
           fail paths: 1 of 6 exceptions match no path in any mode: set_false_path at flow/pdd_top/func.sdc:58

   Error: floorplan.tcl, 11 .../flow/pdd_top/func.sdc: Error: func.sdc, 50 get_ports scan_input* matches nothing
   FAIL  sdc          20 of 22 items passed, 42 s
           fail read/func: flow/pdd_top/func.sdc:50: port 'scan_input*' not found

   FAIL  constrained  18 of 19 items passed, 43 s
           fail input_delay/func: 1 inputs have no set_input_delay: m_axis_tready

Before the change, the first two edits passed both checks, the second with the same notes as the unchanged constraints.
The third passed with ``note: no path matches yet, perhaps for want of a macro's Liberty or the scan chains``.

A session without a lane view (``open_stage global`` and ``check_constraints`` on the placed top, ``LANE_BUILD`` on an empty folder) printed this on the unchanged constraints::

   Note: 404 endpoints are not checked here, since every path to them starts at a block whose view is missing (.../pdd_lane_SS.lib)
   Constraints: every other endpoint is constrained

and on the second edit it failed with the same note and ``Unconstrained or unclocked: u_reset.u_sync.stage1$_DFF_P_/D``.

CI time
-------

The change was run twice, once from the lane's global placement and once from synthesis after the RTL had changed.

==================================  ===================  ===========================
Step, 4 threads                     Before               After (two runs)
==================================  ===================  ===========================
lane views, three corners           not built            74 s, 75 s
top global placement and its check  3 min 12 s           3 min 23 s, 3 min 1 s
early sign-off of the top           41 s on the netlist  49 s, 42 s on the placement
==================================  ===================  ===========================

The change adds a little over a minute to CI at 4 threads, most of it the lane's views.
From synthesis to the top's early sign-off (``make early``) the second run took 18 min 6 s.
The whole ``make check`` was not run, since the bench, coverage and mutants are unchanged.

Unchecked
---------

The early sign-off did not flag the full false path from ``rst_n`` (second edit) even with the lane's views, and noted the input as timed by ``set_max_delay`` alone.
The flow's check catches it, so CI fails.
The flow's check is built on ``check_setup`` and flags no input that lacks an input delay where its paths meet timed ones (last edit), and it does not judge whether an exception matches a path.
The early sign-off catches both.
The flow's check reads only ``func.sdc``, so ``shift.sdc`` is judged by the early sign-off alone, and no edit of it was run here.
In a session without a lane view, the outputs driven only by the lane (``scan_out[0]`` to ``[15]``) are skipped with the rest even when their own delay is missing.
The views come from an untimed placement, so CI judges no slack from them.
