===================================
Sign-off of the reworked clock tree
===================================

Both routed databases went through a whole ``signoff run`` (``-D flow=build/runs/route1`` and ``route2``), on 6 and 10 cores.
route1 is the flow at 8fc3a8e and route2 the flow at f1c4a25, whose clock tree takes the SRAM clock pins off the macro tree and repairs one corner per session.

.. code-block:: text

   route1  SIGNOFF FAIL jig (not signed off): 24 passed; failed: structure, crossings, slack, clocks, electrical, record
   route2  SIGNOFF FAIL jig (not signed off): 25 passed; failed: antenna, slack, clocks, electrical
   route2  fail setup/func/ss_100C_1v60: -0.36454 ns (at least 0), axi_araddr[2] to u_axil/axi_rdata[11]$_SDFFE_PP0P_/D; 4 of 3777 endpoints miss
   route2  fail slew/func/tt_025C_1v80: 321.12 ps (at most 150), u_channel0/g_tone[0].u_tone/sine_e2[5]$_DFF_P_/CLK; 109 of 1728 pins over
   route2  fail slew/func/ss_100C_1v60: 186 pins over; worst u_channel0/u_sine_a/u_macro/din0[29] 3.294 ns (at most 1.5)
   route2  ir drop/VDD pass 0.065333 % (at most 3), 1.18 mV at u_channel0/u_sine_a/u_macro

Structure and crossings failed on route1 for want of entries: the response bits that are always 0, the ignored address bits 1:0, and the reset pins, which the checker takes as the reset scheme (each pin reaches only its synchronizers).
They were listed with reasons before route2 and pass there.
Function, equivalence, gate simulation from random starts, DRC, LVS, routing, grid, power and IR drop pass on both.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route1
     - route2
   * - Setup WNS at ss, func
     - -0.989 ns, 33 endpoints (noise scale products)
     - -0.365 ns, 4 endpoints (AXI read data)
   * - Hold WNS, worst mode and corner
     - +0.083 ns
     - +0.067 ns
   * - Clock pin slew at tt (bar 150 ps)
     - 531 ps, 127 pins over
     - 321 ps, 109 pins over
   * - Port register skew in shift (bar 1.2 ns)
     - 3.33 ns
     - 2.42 ns
   * - Slew over 1.5 ns at ss
     - 131 pins (antenna diodes on long nets)
     - 186 pins (SRAM din0 from the table data registers)
   * - Antenna nets
     - 0
     - 1 (u_regs/status_q[0], ratio 1411.77)
   * - Wire length
     - 1.80 m
     - 1.74 m
   * - Power on the workload (tt)
     - 60.3 mW
     - 58.9 mW
   * - IR drop, worst rail
     - pass
     - 0.066% (1.18 mV)

The flow's own final report read setup at ss as +1.112 ns (route1) and +2.248 ns (route2), with no slew or capacitance violation.
It extracts with the platform's OpenRCX patterns, while sign-off extracts with the kit's calibre rules at max RC for the slow corner, so the flow repaired against lighter wires than sign-off times.
This is the first thing to fix: the flow's parasitics must be at least as heavy as sign-off's before its last repair.
The remaining misses are listed in ``signoff/pending`` with their causes.

Not examined yet: why the ``axi_araddr[2]`` pin net carries 296 fF to its input buffer (a hold delay buffer placed away from the pin), why the table data and address nets to the six SRAMs were not buffered by the post-route repair, and why one net kept an antenna violation after two repair passes.
