==========================================
Clock tree: small trees rebuilt by halving
==========================================

base4 passed sign-off, but the project's clock check missed three of the plan's targets on it (sign-off's SPEF, ss): word clock register skew 0.630 ns against 250 ps, one SRAM clock pin 0.373 ns after the word clock mean against 300 ps, and 17 clock tree pins over the SDC's 0.5 ns clock-path slew, worst 0.622 ns.

We read the tree by sub-tree with ``flow/clock_report.tcl`` on base4's repaired database and sign-off's SPEF:

.. code-block:: text

   clock    kind  sub-tree                          sinks     min    mean     max   skew
   cfg_clk  reg   behind u_clkgen/u_clock_mux         716   3.225   3.324   3.380  0.155
   clk      reg   {u_channel0/g_tone[0].u_tone_gate}   79   2.880   3.172   3.509  0.630
   clk      reg   u_channel0/u_channel_gate           381   3.242   3.335   3.435  0.193
   clk      reg   {u_channel1/g_tone[0].u_tone_gate}   79   2.950   3.153   3.436  0.487
   clk      reg   u_channel1/u_channel_gate           381   3.094   3.192   3.248  0.154
   clk      reg   ungated                              91   2.962   3.236   3.474  0.512
   clk      sram  ungated                              12   3.181   3.310   3.619  0.438

The 0.630 ns is set inside the tone gate of channel 0, between its E3 registers beside the channel logic and its E2 registers beside the sine SRAM, 540 um apart.
The builder gave each tone gate (79 registers) and the ungated registers (91) a plain H-tree with leaves of up to 16 registers, and the tree stage then split those leaves into clusters hung on the builder's leaf nets.
One such net, from ``clkbuf_3_1__f_u_channel0/clk_tone`` at (742, 1240) to eight cluster buffers around (221, 971), carried 0.571 ns of slew and 0.6 ns of wire delay.
The SRAM pins of the sine tables were fed one level up through a clkbuf_16 halfway, whose input net ran 0.609 ns of slew, and the post-route repair had moved the ``seq_in`` cluster one level up, which put 0.622 ns on its input.
The channel gates' own trees stayed within 0.19 ns.

Attempts
========

Each attempt was run on base4's placed database (``3_place.odb``, identical to the clean run's) and judged on the placement estimate at ss after the tree was balanced, before any repair.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Word clock skew
     - Worst tree slew
     - Word clock mean
     - Note
   * - base4 tree, routed (sign-off SPEF)
     - 0.630 ns
     - 0.622 ns
     - 3.245 ns
     - clusters split on the builder's leaves
   * - 1: own trees, greedy groups (4 within 250 um, 3 within 600, 3 within 1,500)
     - 0.57 to 0.64 ns
     - 0.595 ns before the heavy-net split, 0.335 after
     - 3.56 to 3.67 ns
     - the ungated tree spread 0.47 to 0.64 ns, set by groups that pulled in far members
   * - 2: own trees by recursive halving, about four leaves a group
     - 0.301 ns
     - 0.335 ns
     - 4.045 ns
     - kept; the ungated tree spreads 0.301 ns, the tone trees 0.265 and 0.260
   * - 2a: halving to about two leaves a group
     - 0.51 ns
     - 0.335 ns
     - 4.04 ns
     - one more level and a repeater per leaf link, worse
   * - 2b: halving, no repeaters on the leaf links
     - 0.51 ns
     - 0.437 ns
     - 3.65 ns
     - shallower, but the west-edge group of the ungated tree ran 0.44 ns of slew

Changes in ``flow/cts.tcl``, kept from attempt 2:

* The ungated registers and each tone gate's registers are built again below the gate, or below the chain of buffers that serves the ungated registers alone, with the builder's buffers and dummy loads removed.
  Clusters of at most 8 registers within 40 um get a clkbuf_8 each, the ``seq_in`` port registers clusters of their own, and each SRAM clock pin a clkbuf_8 of its own beside the pin as a leaf of the ungated tree.
  Above the leaves, clkbuf_16 levels by recursive halving along the longer side, with the same number of repeaters for every buffer of a level where one stands more than 400 um from its parent.
* A clock net with more than 0.33 ns of slew at a load on the estimate gets a second driver beside the first, which takes the far half of its loads (13 nets, eight of them in the builder's channel trees).
* The branch balance runs two rounds, and ``cfg_clk`` gets clkbuf_16 stages after its mux (4 here), because the deeper ungated tree put the word clock mean 1 ns after it.
* The post-route repair no longer moves late clusters one level up, which had loaded the upper levels past the slew limit.

Names looked up by the tree script are passed one at a time, and buffers are handed to ``remove_buffers`` as objects.
A list of names whose escaped brackets did not match once made ``remove_buffers`` strip every buffer of the design, clock tree included, in a trial session.

Tree stage of the clean run
===========================

The clean run's tree stage (``build/flow/clock_tree_cts.log``) gave the figures of attempt 2, and its timing report:

.. code-block:: text

   TIMING setup slow WNS    0.012 ns, TNS     0.000 ns, 0 failing endpoints
   TIMING hold  slow WNS    0.419 ns, TNS     0.000 ns, 0 failing endpoints
   TIMING hold  fast WNS    0.122 ns, TNS     0.000 ns, 0 failing endpoints
   TIMING hold  fast WNS    0.012 ns (shift)

First routed result
===================

The clean run (``make signoff`` at 1248e87, 8 threads) routed with 0 DRC markers, and its first whole sign-off run on the repaired base failed on three items:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.9086 ns, u_regs/phase_inc[2]$_SDFFE_PP0P_/Q to u_channel0/u_sine_a/u_macro/addr0[3]
   fail hold/func/tt_025C_1v80: -0.41217 ns, u_clkgen/cfg_phase$_SDFF_PP0_/Q to u_regs/status_q[1]$_DFFE_PP_/DE
   fail port_skew/func/ss_100C_1v60/clk: 0.64555 ns (at most 0.5), u_seq_in/restart_q[0]$_SDFF_PP0_/CLK at 4.786, mean 4.14

All three sit under one net of the ungated tree.
``clkbuf_ungated_2_12411338`` at (404, 726) drives two level-1 buffers 200 and 300 um away, but its routed net went round the pin fields of the sine SRAMs and carried 0.404 pF, with 0.639 ns of slew at the driver and 0.675 ns at a load.
Every leaf below it came 0.5 to 0.8 ns late: the ``seq_in`` registers (port skew), ``status_q`` (hold from the divider, which is clocked at the root), and the sine SRAMs' clock pins (up to 0.77 ns after the mean).
No other clock net of the design carried more than 0.24 pF.

.. code-block:: text

   clock    kind  sub-tree                          sinks     min    mean     max   skew
   cfg_clk  reg   behind u_clkgen/u_clock_mux         716   3.927   4.031   4.093  0.166
   clk      reg   {u_channel0/g_tone[0].u_tone_gate}   79   4.110   4.227   4.364  0.254
   clk      reg   u_channel0/u_channel_gate           381   4.048   4.136   4.238  0.190
   clk      reg   {u_channel1/g_tone[0].u_tone_gate}   79   4.037   4.163   4.333  0.296
   clk      reg   u_channel1/u_channel_gate           381   4.058   4.134   4.209  0.151
   clk      reg   ungated                              91   3.886   4.127   4.786  0.900
   clk      sram  ungated                              12   3.944   4.333   4.911  0.967

The repair now starts with ``flow/clock_split.tcl``, in a session of its own: a clock net of more than 0.30 pF on sign-off's SPEF gets a second driver of the same cell beside the first, which takes the far half of its loads, and both nets are routed again.
Inside the route repair session the same edit stopped the incremental router (GRT-0703) and the estimator (EST-0104), so it runs ahead of it, and the repair reads an extraction made after it.
On the clean run's routed database the two halves came out under 0.15 pF each.
