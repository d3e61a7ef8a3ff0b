=========================
ECO reserve as guard band
=========================

The first ``NTONES`` = 1 placement kept the E5 reserve with room to spare but not the biquad output's:

.. code-block:: text

   worst slack max -0.046
   ECO RESERVE E5 sum         slack 7.919 ns, needs 2.5 ns: met
   ECO RESERVE biquad output  slack 0.614 ns, needs 1.0 ns: MISSED

The worst paths into ``filter_out`` start at coefficient registers in ``u_regs``, small scan flops with five or six loads on long wires, and ``repair_timing`` stops at zero slack.

``flow/load.tcl`` now has ``set_eco_guard_band``, which every stage calls before it repairs.
It sets a setup uncertainty of 0.364 ns plus the reserve on the clock pins of ``u_channel*/sum_e5*`` (2.864 ns) and ``u_channel*/u_biquad/filter_out*`` (1.364 ns).
It lives in the flow only; sign-off reads the committed SDC.
We checked in a scratch session that OpenSTA honours a pin uncertainty, and found that it replaces the clock's for hold as well:

.. code-block:: text

   -0.364   11.757   clock uncertainty          (clock only)
   -1.364   10.757   clock uncertainty          (pin uncertainty set)
            -0.386   slack (VIOLATED)           (0.614 - 1.0)
   hold check at ff: no uncertainty line        (0.05 ns lost)

So the guard band sets the hold uncertainty on the same pins back to 0.05 ns.
The report scripts load the database without the guard band and print the real slack against the reserve.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - E5 sum reserve (ns)
     - Biquad output reserve (ns)
   * - no guard band
     - -0.046
     - -0.114
     - 7.919
     - 0.614
   * - guard band
     - -0.039
     - -0.101
     - 7.838
     - 1.276
   * - guard band, routability-driven placement
     - -0.071
     - -0.598
     - 7.018
     - 1.357

The reserve is read with placement parasitics and ideal clocks; after the tree it depends on the cfg_clk balance, see the clock tree record.
