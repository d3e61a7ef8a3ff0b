====================================
Stale slack in the placing session
====================================

The first placement reports were printed at the end of ``flow/place.tcl``, in the session that had just run setup repair and legalization.
For the same database the summary and the path report of that session disagreed:

.. code-block:: text

   worst slack max -0.665                  (report_worst_slack, in the placing session)
   -0.665 reg2reg 54 11.939 u_regs/coefficient[88]$_SDFFE_PP0P_/Q -> u_channel1/u_biquad/forward_f[26]$_SDFF_PP0_/D
   -0.066   slack (VIOLATED)               (report_checks a few commands later, same session)

Reading ``3_place.odb`` in a new session, with the same SDC, derates and placement parasitics, gave -0.066 ns for both, and the path through ``coefficient[88]`` at 11.3 ns of arrival.
A second test on the final flow, placing ``3_1_global_place.odb`` again and asking at once, read +0.015 ns in the session and -0.040 ns from the written database.
The slack queries right after the last ``detailed_placement`` are not to be trusted, in either direction.

Fix: ``flow/report_place.tcl`` loads the placed database in a session of its own, and ``flow.mk`` runs it after ``flow/place.tcl``.
Figures taken in the placing session before this change (the first two complete runs in the run table) are marked as such and are up to 0.6 ns too pessimistic.
The cause inside OpenSTA was not pursued.
