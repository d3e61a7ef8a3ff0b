=================================================
Clock tree trial: leaf clusters and divider clock
=================================================

A trial on a copy of the route2 placement (not merged) aimed at three open items: clock pin slew at tt (bar 150 ps), the port register skew of the divider in shift (bar 1.2 ns) and the word clock register skew (plan 250 ps).
All figures are at the tree stage or a global route probe, each corner timed alone with placement parasitics; sign-off was not run on it.

* The tree builder groups sinks into local clusters only on nets of more than 200 sinks, so the ungated tree (91 registers) and each tone tree (79) had leaves spread over 250 to 500 um.
  Their leaves were given clusters of at most 8 registers within 40 um behind a clkbuf_8.
* Leaves more than 0.1 ns early got 0.2 ns clkbuf_16 stages, and SRAM clock stages were counted at the measured 0.2 ns, aimed 0.1 ns after the mean.
* ``u_clkgen/cfg_phase`` is the divider itself, a scan flop that is a port register in shift.
  It was clocked through a test_mode mux: from the port in ``func``, at register depth in ``shift``. That mux is a netlist cell that the RTL does not have, and equivalence and structure were not checked with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - route2 recipe
     - Trial
   * - Clock pin slew at tt, tree stage
     - 0.251 ns, 109 pins over
     - 0.102 ns, 0 over
   * - Divider against the clk mean in shift, ss
     - -2.46 ns
     - +0.48 ns
   * - clk register skew, ss / ff
     - 0.446 / 0.206 ns
     - 0.270 / 0.120 ns
   * - Setup WNS at ss, tree stage
     - +0.003 ns
     - -0.003 ns
   * - Setup WNS at ss, global route probe
     - -0.349 ns
     - -0.730 ns
   * - Slew violations at ss, global route probe
     - 109
     - 163

The slew and the divider items are met at the tree stage, but setup at global route got worse (the AXI read path through a hold delay cell at the port, then coefficient paths), and the cause was not found.
The trial was therefore not merged; its method is the starting point for the next clock tree change.
