==================================
Clock tree and power, release 1.1
==================================

Release 1.0 spent 61.24 mW at tt on the workload, 6.12 mW of it in the clock network and 18.81 mW in the SRAMs' clock pins.
The unused port-1 clocks of the two sine SRAMs are now tied high (3.16 mW), and the word clock tree was built again for lower insertion delay, skew and power.
All figures below are at ss on sign-off's SPEF unless the placement estimate is named.

The release 1.0 tree
====================

We rebuilt release 1.0 from 67ae7b6 (``make base``) and read its tree with ``flow/clock_report.tcl`` on sign-off's SPEF (``runs/reports/clock_tree_release_1_0.txt``).
The rebuild gave the released figures again (word clock mean 4.13 ns, ``cfg_clk`` mean 4.03 ns).

.. list-table::
   :header-rows: 1

   * - Sink
     - Stages from the ``clk`` pin
     - Arrival (ns)
     - Where the time goes
   * - Ungated register (``u_channel0/valid[8]``)
     - port buffer, 2 feed repeaters, 5 halving levels, 2 repeaters, leaf clkbuf_8
     - 4.23
     - 11 clkbuf stages of 0.21 to 0.54 ns, the trunk to the die centre and back out
   * - Channel register (``u_channel0/u_noise/y[28]``)
     - port buffer, builder's root and level 1, channel gate, 6 balance stages, 2 builder levels
     - 4.42
     - 1.49 ns in the 6 balance stages after the gate
   * - Tone register (``u_channel0/g_tone[0].u_tone/slope_e2[2]``)
     - port buffer, builder's root and level 1, delay buffer, tone gate, 3 balance stages, 4 halving levels, leaf clkbuf_8
     - 4.55
     - 0.78 ns of balance stages after the gate
   * - SRAM clock pin (``u_channel0/u_sine_a/u_macro/clk0``)
     - the ungated tree, 2 repeaters, clkbuf_8
     - 4.47
     - the ungated tree's depth
   * - ``cfg_clk`` register (``u_regs/coefficient[91]``)
     - divider at 0.83, test clock mux at 1.67, 4 balance stages, builder's root and 2 levels
     - 4.24
     - 0.96 ns of balance stages after the mux

The ungated tree was the deepest, with 11 stages, because it ran from the pin to the die centre and out again by recursive halving with repeaters.
Every other branch was padded to it: six clkbuf_16 stages behind each channel gate, three behind each tone gate and four after the ``cfg_clk`` mux.
Clock cells on the paths to the sinks, by sub-tree: ungated 196, channel gates 55 and 66, tone gates 39 and 42, ``cfg_clk`` 70, shared 6 (474 in all).
The builder's dummy loads, which balance its own leaves, come on top of these.

The release 1.1 tree
====================

``flow/cts.tcl`` now builds both trees by script:

* One word clock tree for every sink.
  Leaves of up to 16 registers of one kind, each gated leaf driven by a clone of its gate, so gated and ungated registers stand at the same depth.
* Levels of clkbuf_16 that split four ways, with clkbuf_8 bottom nodes of up to four leaves, and a clkbuf_16 at the pin that drives the top directly.
* The ``cfg_clk`` path for least depth: the divider's clock mux on the pin's net, the divider and the test clock mux beside it, a two-level tree.
* Leaf sizing and top-down clkbuf_2 pads on the placement estimate, and the word clock padded at its root to meet ``cfg_clk``.
* After routing, ``flow/clock_balance.tcl`` pads the earliest branches again on sign-off's SPEF, since the estimate makes long clock wires light.

Runs
====

Each run started from the same placed database (byte for byte that of the release 1.1 checkout).

.. list-table::
   :header-rows: 1

   * - Run
     - Word clock skew (ns)
     - Insertion, clk / cfg_clk (ns)
     - Clock power
     - Note
   * - 1: four-way tree, clkbuf_16 bottom nodes, upper nets split from 0.22 ns
     - 0.217 on the estimate, 0.448 on the global route, 0.371 routed, 0.241 after the post-route balance
     - 2.96 / 3.05 (after the balance)
     - 5.74 mW (sign-off, tt, first routed base without the repair); total 57.65 mW
     - skew met only after the post-route balance; 122 clkbuf_16 in the upper levels and their splits cost 3.8 mW
   * - 2: bottom nodes of eight leaves as clkbuf_8
     - 
     - 
     - 
     - 0.8 ns of slew on the bottom nets on the estimate, 47 nets split; dropped at the tree stage
   * - 3: bottom nodes of four leaves as clkbuf_8, one split limit of 0.33 ns, leaves weakened or strengthened for balance
     - 0.217 on the estimate, 0.315 on the global route, 0.227 after the post-route balance
     - 2.99 / 3.07 (routed)
     - 3.93 mW (sign-off, tt, routed base before the repair); total 56.00 mW on the base
     - sign-off failed its clock pin slew at tt (599 of 1,728 pins over 150 ps, up to 243 ps), from large leaves and leaves weakened to sdlclkp_1 or clkbuf_2; the records of the three databases were taken here
   * - 3 with leaves of 24 registers
     - 0.212 on the estimate
     - 2.84 / 2.94 (estimate)
     - 3.82 mW at ss on the placement estimate
     - no gain, 31 nets split
   * - 3 with leaves of 10 within 100 um, never weakened
     - 0.221 on the estimate
     - 3.03 / 3.04 (estimate)
     - 5.13 mW at ss on the placement estimate
     - clock pins met (0.199 ns at ss on the estimate), 1.3 mW too dear
   * - 4: run 3 with leaves never weakened and leaf nets split from 0.20 ns
     - 0.221 on the estimate, 0.239 after the post-route balance, 0.238 on the base
     - 3.02 / 2.96 (base)
     - 4.35 mW at ss on the estimate; 4.51 mW in sign-off at tt; total 56.50 mW
     - kept; clock pins at most 134 ps at tt

Result
======

Run 4 is the tree of release 1.1.
It was built by ``make signoff THREADS=8`` from an empty ``build/`` at bddd7fd, and its base was signed off by ``signoff run`` on 3 threads with every check passing but two that only that commit's lists failed: the ``power_mw`` pending rows, with nothing left under them, and the record, which still held release 1.0's figures.
The run was stopped during its ECOs to free the machine for the release run.
The figures below are on that base (sign-off's SPEF, ``make clock-check``; sign-off's power at tt on the workload).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Release 1.1
   * - Word clock insertion, mean at ss
     - about 3.0 ns, at most 3.2 ns
     - 4.132 ns
     - 3.024 ns
   * - ``cfg_clk`` insertion, mean at ss
     - about 3.0 ns, at most 3.2 ns
     - 4.028 ns
     - 2.964 ns
   * - Word clock register skew at ss (ff)
     - 250 ps
     - 0.476 (0.144) ns
     - 0.238 (0.096) ns
   * - ``cfg_clk`` mean against the word clock mean, ss
     - within 300 ps
     - -0.104 ns
     - -0.060 ns
   * - SRAM clock pins against the word clock mean, ss
     - within 300 ps
     - -0.188 to +0.230 ns (12 pins)
     - -0.115 to +0.027 ns (10 pins)
   * - Clock-path slew at ss, worst tree pin
     - 0.5 ns
     - 0.405 ns
     - 0.435 ns
   * - Clock network power at tt
     - at most 4.6 mW
     - 6.12 mW
     - 4.51 mW
   * - Clock cells on the sink paths
     - 
     - 474
     - 429

Power at tt on the workload by group (sign-off):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - SRAMs (macros)
     - 48.81
     - 45.64
   * - Clock network
     - 6.12
     - 4.51
   * - Registers
     - 2.49
     - 2.48
   * - Logic
     - 3.82
     - 3.86
   * - Total
     - 61.24
     - 56.50

The SRAMs fall by the two unused port-1 clocks (3.17 mW), the clock network by 1.61 mW.
The plan's per-word gating of the configuration registers was not built, since the goal was met without it.

The skew of 0.238 ns leaves 12 ps to the target.
It holds only after the post-route balance, because the placement estimate makes long clock wires lighter than the router does (0.22 ns of skew on the estimate, 0.52 ns routed before the balance in run 4).
