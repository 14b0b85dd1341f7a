RTL freeze
==========

The RTL is frozen at commit ``b662f1b`` (top RTL: lane outputs that the lane ties low are no longer registered).
The first full pass called for no other RTL change: the lane's constant record bits and unread envelope bits are listed in ``signoff/pdd_lane.toml`` with their reasons, and every other miss of the pass is in the layout or the tests.
From here an RTL change needs a reason from a report, a review or a failing test, written in its commit and in this folder.

Areas at the freeze
-------------------

The lane's figures are from sign-off run 1 of the lane (``runs/signoff-first-pass.rst``), the top's from its placement at ``174c446``.
Cell area is standard cells with taps, without fill and decap; the memories are the platform's abstracts, so their areas are estimates.

=================  ==============  ==============  =================  ======================  ===========================
Level              Cells (um2)     Memories (um2)  Target             Core at the target       Outline at about 1.4:1
=================  ==============  ==============  =================  ======================  ===========================
pdd_lane           12,870          18,258 (13)     52%                59,862 um2               289.5 x 206.8 um core
pdd_top (column)   3,604           7,022 (6)       54% of the column  19,678 um2               45.8 x 430.1 um column
=================  ==============  ==============  =================  ======================  ===========================

The lane as built has a 275.94 x 211.68 um core (1.30:1, 53.7%).
The top's column as built is 48.06 um wide (48.3%), set by the memory block and the lane-facing registers beside it rather than by area.
With the lanes' present 278.10 x 213.84 um footprint, a 45.8 um column gives a top of about 604 x 432 um (1.40:1).

The post-route repair adds hold buffers and the scan_en tree (about 7,000 cells in the lane), so the lane's cell area at sign-off will be above the figure here; the outline is to be set from the last routed run.

Changes after the freeze
------------------------

Each change below was made for a test that failed on the frozen RTL, and each needs a new synthesis and layout of the level that it touches.

=============  =====  ==========================================================================  ==========================================
Commit         Level  Change                                                                      Failing test and record
=============  =====  ==========================================================================  ==========================================
``b2db853``    lane   simulation-only assertion of the lane core                                  none (no netlist change)
``6005802``    lane   traceback keeps its entries in edge words 208 to 223 and crosses a          workload's delete runs, 44,465 cycles
                      pointer word a cycle in D, so the four walks run side by side               (``runs/traceback-walks.rst``)
``1adb6e3``    top    port handshakes cleared from the reset synchronizer's output                ``dr3_reset`` and ``reset_mid``, four-state
                                                                                                  (``runs/reset-port-entry.rst``)
``b16c62b``    top    ``flag_margin`` resets to 8                                                 ``dr1_tandem``
                                                                                                  (``runs/multihit-flag-margin.rst``)
=============  =====  ==========================================================================  ==========================================
