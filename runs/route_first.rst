=====================
First routed database
=====================

The first ``make final`` took the committed flow at 8fc3a8e (``NTONES`` = 1) through the clock tree, global route with setup and hold repair, detailed route, antenna repair, fill and the GDS, on 8 threads.
Detailed routing first stopped on fill: decap cells placed ahead of the router could not fill a 29-site gap beside a tap (DPL-0002), and ``detailed_route`` no longer takes layer options (DRT-0509).
The decap step was dropped, so fill cells go in after routing, and the layers are set by ``set_routing_layers``.

.. code-block:: text

   Completing 100% with 0 violations.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 1803176 um.
   TIMING setup slow WNS    1.112 ns, TNS     0.000 ns, 0 failing endpoints
   TIMING hold  fast WNS   -0.874 ns, TNS   -10.311 ns, 56 failing endpoints
   TIMING hold  slow WNS   -0.441 ns, TNS    -2.593 ns, 16 failing endpoints
   ECO RESERVE E5 sum         slack 8.556 ns, needs 2.5 ns: met
   ECO RESERVE biquad output  slack 3.226 ns, needs 1.0 ns: met
   CLOCK SRAM pins: largest offset from the word clock mean 0.757 ns (u_channel1/u_sine_a/u_macro/clk0 at slow)

These figures come from the flow's own report, which extracts with the platform's OpenRCX patterns, not sign-off's extraction.
The routed wire length (1.80 m) is well below the global router's estimate (2.42 m), and setup at ss went from -1.64 ns at global route to +1.11 ns, so the global route estimate was pessimistic by far more than the placement estimate was optimistic.

The hold misses and the SRAM clock offset come from the clock tree of that commit, which put the SRAM clock pins on a separate macro tree and repaired hold with both corners in one session (see the record on the clock tree rework).
The database was kept as ``build/runs/route1`` and given to a whole sign-off run (``signoff run -D flow=build/runs/route1``) while the reworked tree was routed.
