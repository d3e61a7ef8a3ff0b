=====================================================
Divider clock mux and leaf clusters of the small trees
=====================================================

Two ``clocks`` items of route2eco were open: the divider ``u_clkgen/cfg_phase`` was 2.42 ns ahead of the word clock registers' mean at ss in shift, where scan_en makes it a port register (bar 1.2 ns), and 109 clock pins had up to 321.8 ps of slew at tt (bar 150 ps).
The clock tree trial on a copy of route2 (``runs/cts_trial_slew.rst``) met both with a netlist-only mux, which the RTL did not have.

Divider
=======

The divider must be clocked at the root in functional use, because ``cfg_clk`` starts from its Q and is balanced to the word clock only with that early edge.
In shift it only needs to sit with the registers of its chain.
The last RTL change before freeze gives the divider a clock mux of its own in ``jig_clkgen``, selected by ``test_mode``.

* At 0f763c9 the mux's test input took ``cfg_clk``.
  That closes a loop from the divider's Q through the test clock mux, the ``cfg_clk`` tree and the new mux back to the divider's clock pin, and the timer cut it on the test mux's divider input, which carries ``cfg_clk`` itself:

  ::

    u_clkgen/u_clock_mux/u_cell A0 X loop

  ``cfg_clk`` then had no source latency (insertion 1.39 ns at ss at the tree stage, against 2.91 ns in route2).
  ``set_disable_timing`` on the unused arc of the new mux, before or after the generated clocks, did not move the cut, so that form was dropped before routing.
* At 54e1646 both inputs of the mux take ``clk``.
  ``flow/cts.tcl`` hangs the functional input on the port net ahead of the port buffer and the test input on the word clock net one level above the leaf nearest the port, with a clkbuf_16 halfway to the divider.

Leaf clusters
=============

The tree builder clusters sinks only on nets of more than 200, so the ungated registers (91) and each tone gate's registers (79) got leaves of up to 16 registers spread over 250 to 500 um.
``flow/cts.tcl`` splits those leaves into clusters of at most 8 registers within 40 um behind a clkbuf_8.
base3 did this for the tone gates only, base4 for the ungated registers too.

Results
=======

``signoff run signoff/jig.toml -D flow=build/base3 --only timing`` on the routed base3 database, before the post-route repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - route2eco
     - base3 (before repair)
   * - Divider against the clk mean in shift, ss
     - 2.42 ns over 1.2 ns
     - within the bar (``port_skew/shift`` passes)
   * - Clock pin slew at tt
     - 321.8 ps, 109 pins over
     - 306.6 ps, 91 pins over, now all on the ungated tree (``u_seq_in/restart_q[0]``)
   * - Setup at ss
     - +0.271 ns (after repair; -0.365 before)
     - -1.040 ns before repair (``u_regs/noise_scale[24]`` to ``u_channel1/u_noise/scaled_u[11]``, 1.08 ns in one buf_4 on 307 fF)

The post-route repair of base3 stopped twice on held clock cells: ``ODB-0373`` when an antenna diode was due on a clock net, and ``RSZ-3006`` when a clock gate's enable net needed a buffer.
``flow/route_repair.tcl`` now holds the clock nets and clock buffers only around the resizer, and leaves clock gates, muxes and the divider free.
