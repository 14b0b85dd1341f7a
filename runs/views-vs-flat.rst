Lane views against flat timing
==============================

The top is timed with its four lane instances read as Liberty views, one for each corner, which ``flow/lib/abstract.tcl`` writes with ``write_timing_model``.
The flat check (``make flat-timing``) reads both netlists with their SPEF instead.
On the third full pass (lane at ``0b2e43f``, top at ``74f2213``) the flat check failed hold by -46.7 ps at SS in mode func (189 endpoints) and by -14.7 ps in mode shift, where the timing with the lane views met hold at +14.2 ps.
This record traces the difference on the third pass's databases and gives the fix.
Setup failures that come from the top's touch-up (-199 ps into lane 1) are not treated here.

Causes
------

The views were compared with flat timing stage by stage on one path of each kind, at SS in mode func.
The reports themselves are scratch files and are not kept.

Port budgets.
The top's SDC counts its port delays from the register nearest the mean clock arrival (``at_mean_arrival``).
With the lane views, as in sign-off, the lanes and the memories are macros and stay out of that mean, which is 795.4 ps and picks ``g_drive[1].u_drive.prof_node[181]``.
Flat, the lanes' registers join the mean, which drops to 718.9 ps and picks ``u_lane3/flag_near[11]``.
The early arrival of that reference is 665.1 ps flat against 739.4 ps with the views, so the flat check started every input 74.3 ps early and ended every output budget as much earlier.
This alone made all 130 hold misses on input ports (``s_axis_tdata``, ``scan_in``, ``m_axis_tready``, ``s_axis_tlast``) and the setup misses at ``scan_out``.
It is a fault of the flat check, not of the views::

   flat (old):  0.0  665.1 v input external delay  ...  -46.7 slack (VIOLATED)   scan_in[18] to g_drive[1].u_drive.spare_data[19]/SI
   views:       0.0  739.4 v input external delay  ...   27.5 slack (MET)

Clock to output.
``write_timing_model`` writes one clock-to-output arc for each output, from the late arrival only, and the top then uses that arc for hold as well.
On the lane alone, without derates, ``stat_total[1]`` is reached at 650.1 ps early and 681.5 ps late, and the view holds 681.3 ps at that load.
The hold from a lane output into the top was therefore about 30 ps optimistic at SS::

   flat:   u_lane3/output39867/Y  822.3  (lane clock pin at 196.2)   -11.3 slack (VIOLATED)
   views:  u_lane3/stat_total[1] (pdd_lane)  652.4  849.3             15.0 slack (MET)

Check arcs.
``write_timing_model`` sets the derates aside while it measures the setup and hold margins at the lane's inputs, and the top derates no check arc, so the lane's own 5% variation was missing from every path into a lane.
The setup margin of ``cfg_entry[2]`` was -289.7 ps in the view, while the flat path gives -262.3 ps from the lane pin (176.9 ps of data late, 462.4 ps of clock early, 23.2 ps setup).
That made the views 28.2 ps optimistic on the worst setup path into lane 1 (-170.9 ps against -199.1 ps flat).

Other suspects.
The clock port's driving cell is not counted into the views of this pass: ``func.sdc`` leaves the clock port undriven while the views are written, and a view written again by the unchanged flow is identical to the third pass's, byte for byte.
``set_load`` and the port delays of the lane's SDC are set aside by ``write_timing_model`` and do not reach the view.
The BUFx2 driving cell on the lane's data inputs adds only its load-dependent delay (1.5 ps on ``scan_in[18]``) to the view's data delay.
At the lane boundary the top's driver of ``cfg_entry[2]`` switches at 1710.1 ps in both analyses, so the view's pin capacitance loads it as the lane's wire does, and the clock at the lane's pin agrees within 0.7 ps.
Each corner still gets a session of its own.

Fix
---

``flow/lib/abstract.tcl`` writes the view as before, then measures with the lane's derates the setup and hold margin of every input, counted from the port without the driver's delay, and the early and late clock-to-output of every output without derates.
It writes the derated margins into the check arcs and adds an early copy of each clock-to-output arc.
Because a Liberty view holds one delay for each arc, the two copies stand under the conditions ``clk`` and ``!clk``, which no analysis can resolve, so the timer takes the early copy for hold and the late one for setup.
On ``cfg_entry[2]`` the setup margins move from -286.3 and -289.7 ps to -254.1 and -257.2 ps, and the early copy of ``stat_total[1]`` lies 31.8 ps (rise) and 31.4 ps (fall) below the late one.
The lane view rule in ``flow/Makefile`` now also depends on ``pdd_lane/func.sdc``.
A corner takes about 10 minutes on one thread, most of it in the measurement.

``scripts/flat_timing.py`` now runs a short ``openroad`` session before each flat session.
It reads the top's database with the lane views, as sign-off does, and writes the constraints with the reference register that the SDC picks there, and the flat session reads those constraints.
Its log names the reference (``port budgets from g_drive[1].u_drive.prof_node[181]$_DFF_P_/CLK`` at SS in mode func).

Results
-------

The views were written from the third pass's lane (``final.odb``, ``final.spef``) with ``make -C flow BUILD=... THREADS=1 -o .../pdd_lane/final.odb .../pdd_lane/pdd_lane_SS.lib`` and the same for FF.
Flat timing ran with ``BUILD=... python3 scripts/flat_timing.py --lane-views ... --jobs 1 --threads 2``.
The views were timed in ``openroad`` on the top's ``final.odb`` and ``final.spef`` with ``flow/pdd_top/func.sdc`` and ``shift.sdc``, clocks propagated, as sign-off reads them.
Through the lane ports means every path that crosses a lane pin (in flat timing, the lane's hierarchical pin).
In the before columns the flat figures still carry the old port budgets, which is why the ports' paths differ most there.
In mode shift no setup path through a lane port comes within 400 ps of failing, at either corner.

Worst slack through the lane ports, in ps:

========  ======  ===========================  ===========================  ===========================  ===========================
Mode      Corner  Setup, before (views/flat)   Setup, after (views/flat)    Hold, before (views/flat)    Hold, after (views/flat)
========  ======  ===========================  ===========================  ===========================  ===========================
func      SS      -170.9 / -199.1 (+28.2)      -203.4 / -199.1 (-4.3)       +14.2 / -11.3 (+25.5)        -14.9 / -11.3 (-3.6)
func      FF      +218.4 / +198.3 (+20.1)      +218.4 / +215.8 (+2.6)       +20.6 / +8.1 (+12.5)         +6.5 / +8.1 (-1.6)
shift     SS      above +400                   above +400                   +14.2 / -11.3 (+25.5)        -14.9 / -11.3 (-3.6)
shift     FF      above +400                   above +400                   +24.2 / +11.7 (+12.5)        +10.1 / +11.7 (-1.6)
========  ======  ===========================  ===========================  ===========================  ===========================

A positive difference means the views were optimistic.
Path by path after the fix, the views agree with flat within 6.2 ps on every path out of a lane, up to 6.2 ps optimistic for setup and 1.5 to 4.9 ps pessimistic for hold.
On paths into a lane the median difference stays within 5 ps at both corners, but single paths remain up to 17 ps optimistic for setup and 21 ps for hold at SS (8 and 9 ps at FF), each with at least 85 ps of slack except the lane 1 scan inputs below.
On ``scan_in[6]`` into lane 1 the views give -14.0 ps where flat gives -25.8 ps; the top drives that lane pin with a 54 ps transition, while the view assumes the BUFx2 of the lane's port budget.
The other residuals were not traced.

The whole block, as ``flat_timing.py`` reports it, against the views:

========  ======  ============================  ============================  ============================  ============================
Mode      Corner  Flat, old script              Flat, new script              Views, third pass             Views, fixed
========  ======  ============================  ============================  ============================  ============================
func      SS      -199.1 / -46.7 (189 failing)  -199.1 / -11.3 (59 failing)   -170.9 / +14.2                -203.4 / -14.9
func      FF      +198.3 / -1.6 (1 failing)     +215.8 / +4.0                 +218.4 / +4.0                 +218.4 / +4.0
shift     SS      +1440.5 / -14.7 (14 failing)  +1357.8 / -11.3 (13 failing)  +1357.8 / +14.2               +1342.2 / -14.9
shift     FF      +1646.6 / +9.7                +1634.3 / +9.7                +1622.4 / +9.7                +1622.4 / +9.7
========  ======  ============================  ============================  ============================  ============================

Each cell gives setup WNS / hold WNS in ps.

What the design misses
----------------------

The input-port hold misses of the old flat check are gone with the sign-off's budgets (``scan_in[18]`` to ``g_drive[1].u_drive.spare_data[19]/SI`` meets hold by 27.5 ps, flat and with the views alike).
The lanes' scan inputs meet hold flat at every corner, by 132.4 ps at SS and 41.3 ps at FF (``scan_in[9]`` to ``u_lane2/scan_in[1]``).

Hold from the lanes into the top misses at SS in both modes: 59 endpoints in mode func, worst -11.3 ps on ``u_lane3/stat_total[1]`` to ``g_drive[3].u_drive.total[1]/D``.
The others are the lanes' ``stat_total``, ``stat_busy``, ``post_data``, ``post_addr`` and ``aln_data`` outputs into the top's ``g_drive[N].u_drive`` and ``aln_held_data`` registers, 13 of them also in mode shift.
At FF they pass, by 8.1 ps at the worst.
The design fix is hold delay of about 15 ps at those capture registers' D inputs in the top's repair, which the fixed views now show to it; the lanes need no change.

Setup also misses in mode func at SS from ``scan_in[4]`` to ``scan_in[7]`` into lane 1's scan inputs, by -14.7 to -25.8 ps flat, where the views gave +11.8 to +26.2 ps before the fix and -7.5 to -18.2 ps after.
The top reaches that pin through five buffers with a 54 ps transition at the pin; the fix is in the top's buffering towards lane 1, not in the lane.

Not checked
-----------

The top's flow (placement, clock tree and repair) was not run with the new views, and sign-off was not run on them.
The TT view was written with the fixed flow but not timed.
Input transitions at the lane pins other than the one on ``scan_in[6]`` were not traced, and the views' check arcs stay scalar, so a slow edge at a lane pin can still leave a view optimistic by up to about 20 ps.
The 55,582 unconstrained endpoints that the flat check reports in mode shift were there before this change and were not looked at.

Shift mode and the clock gates
------------------------------

On the fifth pass (top at ``f7e0e6e``) the flat check still failed shift mode at FF, hold -5.0 ps on two paths from ``m_axis_tready`` into ``m_axis_tlast``, where sign-off read +15.0 ps on the same path.
The flat session chose ``g_drive[0].u_drive.total[10]`` as the port budgets' reference and sign-off chose ``u_profile.read_q``.

Cause.
The kit's clock gates pass the clock on the condition ``(ENA) + (!ENA * SE)``, and OpenSTA passes no edge through such an arc once ``scan_en`` is held at 1, as in shift mode.
Every register behind a clock gate was therefore untimed in the flat and reference sessions (55,582 unconstrained endpoints), and the mean clock arrival that picks the reference register was taken over the free registers alone.
Sign-off drops the condition from the gates' clock arcs (10 arcs in each SEQ library) and times them.
This was also a fault of the flat check.

Fix.
``scripts/flat_timing.tcl`` writes a run-time copy of each SEQ library without that condition on the gates' clock arcs and reads the copy, and it stops when a library holds no such arc.
The same run on the fifth pass's top, shift mode at FF::

   [shift FF] port budgets from u_profile.read_q$_SDFF_PN0_/CLK
   PASS  shift FF: setup WNS 1628.9 ps TNS 0.0 ps (0 endpoints failing), hold WNS 6.2 ps TNS 0.0 ps (0 endpoints failing); 0 unclocked register pins, 0 unconstrained endpoints

===============================  =====================  =====================
Shift mode at FF, fifth pass     flat, before the fix   flat, after the fix
===============================  =====================  =====================
Reference register               ``g_drive[0]...``      ``u_profile.read_q``
Unconstrained endpoints          55,582                 0
Hold WNS                         -5.0 ps (2 paths)      +6.2 ps
Setup WNS                        1605.8 ps              1628.9 ps
===============================  =====================  =====================

The worst hold path is now ``cfg_regs[75]`` into ``g_drive[0].u_drive.cfg_scores[75]`` inside the top.
The other three sessions were not run again with the fix on the fifth pass. The clean build at ``df1ec4f`` runs all four.
