Reset entry at the ports
========================

The specification (Reset) puts the reset on the top's logic three cycles after ``rst_n`` falls, and from then on holds ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` low, so that no port takes a beat while the logic behind it is in reset.

Cause
-----

``pdd_reset`` registers the synchronizer's output once more as ``top_rst_n``, which is low after the third edge E3 that follows the fall.
The three port registers were cleared synchronously by ``top_rst_n`` (``s_axis_tready`` in ``pdd_ingress``, ``m_axis_tvalid`` and ``m_axis_tlast`` in ``pdd_packer``), so they fell only at E4, one edge after the reset had reached the logic, and the ingress took the beat offered at E4 and lost it.
The four-state run judged the outputs from the fourth edge, which is why it passed.

Fix
---

``pdd_reset`` also gives the synchronizer's output as ``port_rst_n``, which clears the three port registers together with the top's reset.
They are therefore low from E3, and nothing else at the ports changes: after ``rst_n`` rises, ``s_axis_tready`` still stays low for 6 cycles.

Runs
----

The bench now checks every reset of every run for the three outputs from the documented edge, and ``dr3_reset`` begins with the case that shows the fault: an error record held on ``m_axis`` with ``m_axis_tready`` low, a beat offered on ``s_axis`` throughout, and ``rst_n`` falling once half a cycle after an edge and once just before one.
A beat taken in the three cycles before the reset reaches the logic is counted as lost and offered again.
The four-state run now judges the port controls from the third edge.

Before the fix (RTL of ``640f09a``, the same bench and four-state run)::

   progress: cycle 26, ingress beat taken in reset cycle 1 and lost
   s_axis_tready is 1 in reset cycle 4
   BENCH FAIL
   FAIL cycle 7: port open in reset cycle 3: s_axis_tready x, m_axis_tvalid x, m_axis_tlast x
   FOURSTATE FAIL

``signoff run signoff/pdd_top.toml -D lane=rtl --only bench`` failed ``dr3_reset`` (both runs) and ``reset_mid`` there.
After the fix (``ee0e520``) the bench passes 15 of 15 items and the four-state run passes; three beats are lost when ``rst_n`` falls half a cycle after an edge and two when it falls just before one.

Not checked
-----------

The gate-level runs of the new bench and the four-state run on the routed netlist belong to the sign-off of the new layout.
