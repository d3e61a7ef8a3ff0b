==========================
First clock tree builds
==========================

The tree is built by ``clock_tree_synthesis`` with clkbuf_4, clkbuf_8 and clkbuf_16, leaves of up to 20 flops within 50 um, level balancing for the four clock gates, and no non-default rule.
The first run stopped at once:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_clkgen/u_forward

The forwarding buffer is a sink of the cfg_clk tree, and the builder reconnects every sink.
It is now freed for the build and held again once it has its own leaf.

The second build ran, but the timing after it was far from the placement's, before any repair (slow corner for setup, fast for hold):

.. code-block:: text

   TIMING setup slow WNS   -2.131 ns, TNS  -215.819 ns, 234 failing endpoints
   TIMING hold  fast WNS   -2.755 ns, TNS -2074.193 ns, 979 failing endpoints
   CLOCK cfg_clk  slow  716 registers, insertion mean 4.370 ns
   CLOCK clk      slow 1012 registers, insertion mean 3.916 ns
   CLOCK slew: worst 0.932 ns on the clock network (clkbuf_0_clk/A), limit 0.5 ns

Every failing setup endpoint was a biquad feed-forward register fed from a coefficient register.
The path showed the causes in the clock itself:

.. code-block:: text

   0.639    0.639 ^ clk (in)
   1.044    1.683 ^ u_clkgen/cfg_phase$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_1)
   0.587    2.271 ^ place11762/X (sky130_fd_sc_hd__buf_4)
   1.217    3.487 ^ u_clkgen/u_clock_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
   0.550    4.037 ^ delaybuf_19_clk/X (sky130_fd_sc_hd__clkbuf_16)

* The builder stands its root buffer at the centre of the sinks, so the port's driver ran a 1 mm wire (0.93 ns of slew).
* The divider register is an ordinary leaf of the word clock tree, and the builder cannot see through it, so cfg_clk starts a whole tree late. A repair buffer sat between the divider and the mux, the mux was a mux2_2, and the builder added a delay buffer at the cfg_clk root to balance the mux's branch of the word clock.

Fixes in ``flow/cts.tcl``: a clkbuf_16 beside the clk pin drives the tree's root; the divider and the mux's test input hang on that buffer; the mux takes the divider's Q directly; the divider becomes sdfxtp_4 and the mux mux2_8; the delay buffers between the mux and the cfg_clk tree are removed.
The AXI4-Lite inputs then failed hold by 1.75 ns at ff, because cfg_clk_o came from the mux ahead of the tree; the forwarding buffer now takes the leaf net of the nearest AXI register.

.. list-table::
   :header-rows: 1

   * - Build, before repair
     - Setup WNS ss (ns)
     - Setup failing
     - Hold WNS ff (ns)
     - cfg_clk mean ss (ns)
     - clk mean ss (ns)
     - Worst clock slew (ns)
   * - stock root, divider a leaf
     - -2.131
     - 234
     - -2.755
     - 4.370
     - 3.916
     - 0.932
   * - port buffer, divider at the root, no delay buffers
     - -0.816
     - 75
     - -1.751
     - 3.147
     - 3.563
     - 0.747
   * - and cfg_clk_o from a leaf
     - -0.936
     - 81
     - -2.659
     - 3.147
     - 3.563
     - 0.747

Still open after these builds:

* The sine tables' clk1 pins have 0.75 ns of slew at ss, over the 0.5 ns limit, and an SRAM clock pin sits 0.96 ns from the word clock mean, against the 0.3 ns budget. The builder clusters the twelve SRAM pins over up to 960 um; they should hang on the register tree instead.
* The word clock's latency is 3.6 ns at ss, seven buffers deep under the gates. Its spread (0.45 to 4.07 ns) includes the divider at the root; without it the register spread was not measured separately.
* With both corners in one session the fast corner takes the slow latency up to the divider, so cfg_clk reads 0.7 ns late at ff against 0.4 ns early at ss. Hold at ff in the flow is pessimistic on word-to-configuration paths and optimistic the other way; sign-off reads one corner at a time.
