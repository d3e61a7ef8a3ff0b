=================================
Clock network power, release 1.2
=================================

Release 1.2 puts the clock network at 4.78 mW at tt on the workload on all three databases, against 4.51 mW in release 1.1 and the plan's 4.6 mW.
The release record put the rise down to the post-route balance pads.
We measured where the power goes, by the role of each clock cell, on both releases' bases.

What was run
============

* ``make base`` on 8 threads from an empty ``build/``, once at d3c576d (whose flow is that of b6bd0ca, release 1.2) and once at 95034d2 (release 1.1).
* ``signoff run signoff/jig.toml --only parasitics,power`` on each base.
  It gave 56.774 and 56.495 mW, clock network 4.776 and 4.507 mW, the figures of the two release runs, so the rebuilt bases stand for the released ones.
* ``make clock-power`` on each (``flow/clock_cells.tcl`` lists the cells whose output is on the clock network, ``scripts/clock_power.py`` sums sign-off's power of each instance by role and fails when the sum is not sign-off's clock figure within 5 uW).
  Given the cell list of the release 1.1 base against the power of the release 1.2 base, it failed as it should (``CLOCK POWER FAIL: 153 clock cells have no power row``).

Clock network power at tt by role (mW):

.. list-table::
   :header-rows: 1

   * - Role
     - Release 1.1 cells
     - Release 1.1
     - Release 1.2 cells
     - Release 1.2
     - Change
   * - Word tree upper levels (clkbuf_16, clkbuf_8)
     - 96
     - 2.401
     - 99
     - 2.358
     - -0.043
   * - ``cfg_clk`` tree (clkbuf_16, clkbuf_8 leaves)
     - 70
     - 0.778
     - 113
     - 0.978
     - +0.200
   * - Clock gates (sdlclkp_4)
     - 159
     - 0.645
     - 150
     - 0.616
     - -0.029
   * - Ungated word leaves
     - 25
     - 0.308
     - 25
     - 0.358
     - +0.050
   * - Pads of the tree stage
     - 51
     - 0.181
     - 58
     - 0.191
     - +0.010
   * - Pads of the post-route balance
     - 15
     - 0.053
     - 36
     - 0.129
     - +0.076
   * - SRAM leaves
     - 10
     - 0.109
     - 10
     - 0.109
     - 0
   * - Divider, clock muxes, forwarding buffer
     - 3
     - 0.032
     - 3
     - 0.037
     - +0.005
   * - Total
     - 429
     - 4.507
     - 494
     - 4.776
     - +0.269

Most of the rise is in the ``cfg_clk`` tree, not in the pads.

Diagnosis
=========

``cfg_clk`` has 39 leaves in release 1.2 (40 in 1.1), but 66 extra leaf drivers from heavy-net splits against 22.
The tree stage (``flow/cts.tcl``) splits a clock net whose worst load slew is over 0.20 ns (0.33 ns where it drives no register) in up to three rounds, re-estimating the parasitics between rounds.
The rounds in the two tree logs:

.. code-block:: text

   release 1.1   CLOCK round 1: 85 heavy clock nets split
                 CLOCK round 2: 14 heavy clock nets split
                 CLOCK round 3: 2 heavy clock nets split
   release 1.2   CLOCK round 1: 86 heavy clock nets split
                 CLOCK round 2: 57 heavy clock nets split
                 CLOCK round 3: 3 heavy clock nets split

In release 1.2 the second round split both halves of the 22 ``cfg_clk`` leaves that the first round had halved, each at the slew that the first round had read on the whole leaf:

.. code-block:: text

   round 1   CLOCK clknet_cfg_leaf_7 split, 10 of 20 loads to a second driver (0.245 ns at ss)
   round 2   CLOCK clknet_cfg_leaf_7_split_33 split, 5 of 10 loads to a second driver (0.245 ns at ss)
             CLOCK clknet_cfg_leaf_7 split, 5 of 10 loads to a second driver (0.245 ns at ss)

Read in a fresh session on the tree stage's database, the 5-load leaves are at 0.073 to 0.094 ns, and one pair joined back into a 10-load leaf reads 0.120 ns, under the 0.20 ns at which it was split.
So the second round read stale slews.
In a scratch session on the release 1.1 tree database we joined the 22 pairs again and ran the split rounds as the tree stage does: they split 21, 42 and 84 nets, each at its first-round slew.
``sta::delays_invalid``, ``sta::arrivals_invalid`` and ``sta::update_generated_clks`` between the rounds changed nothing.
One timing query ahead of the next round (``report_worst_slack -max``, or a single slew read at a register clock pin) brought the slews up to date, and the second round then split no net.
Why release 1.1's own run escaped it was not found.

The 44 extra clkbuf_8 cost about 0.20 mW.
The post-route balance adds 21 more pads than in release 1.1 (0.076 mW), because the spare pool moved the placement under the tree; that was not analysed further.

Trial of the fix
================

With ``report_worst_slack -max`` after each round's re-estimate, the tree stage was run again on the placed release 1.2 base (a copy of ``build/``, ``make cts``, not a release run).
The rounds split 86, 13 and 0 nets, and the ``cfg_clk`` leaves were split once.
Figures of ``flow/clock_report.tcl`` on the placement estimate after the tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 flow
     - With the fix
   * - Clock cells
     - 457
     - 400
   * - ``cfg_clk`` registers: mean, skew at ss
     - 2.965, 0.212 ns
     - 2.988, 0.120 ns
   * - Word clock registers: mean, spread at ss
     - 2.887 ns, 2.792 to 3.009 ns
     - the same

``make signoff THREADS=8`` was then run with the fix from a clone whose ``build/`` started empty (15:47 UTC, the release 1.2 flow with that one line added, which the project's flow does not carry).
Its base is not a release: sign-off failed it on slew, and the project's clock check on skew, so the run was stopped at 18:10 during ECO A's sign-off.

.. list-table::
   :header-rows: 1

   * - Figure, base
     - Release 1.2
     - With the fix
   * - Clock network at tt on the workload (sign-off)
     - 4.776 mW
     - 4.578 mW
   * - ``cfg_clk`` tree, post-route pads (``make clock-power``)
     - 0.978 mW, 0.129 mW (36 pads)
     - 0.744 mW, 0.105 mW (29 pads)
   * - Power at tt on the workload
     - 56.774 mW
     - 56.505 mW
   * - Setup at ss, hold
     - +0.106, +0.052 ns
     - +0.188, +0.048 ns
   * - Word clock skew at ss (``make clock-check``)
     - 0.229 ns
     - 0.256 ns, missed (2.915 to 3.171 ns)
   * - ``cfg_clk`` mean, offset from the word clock mean at ss
     - 3.154 ns, +0.146 ns
     - 3.168 ns, +0.112 ns
   * - Sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL``, electrical

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_channel1/u_sine_a/u_macro/din0[15] 1.75 ns (at most 1.5),
         u_channel0/u_sine_a/u_macro/din0[15] 1.75 ns (at most 1.5)

The two pins share one net of 88 fF, driven by the hold repair's ``hold11959``, a dlygate4sd3_1 behind ``u_regs/table_data[15]``.
The last slew repair of the flow sizes a driver up within its own cell family, and dlygate4sd3 has no stronger size, so it left the net as it was.
On the same SPEF a clkdlybuf4s50_2 in its place reads 0.965 ns at the pins, with 2.28 ns of hold slack through it at ss (ff not checked).
The word clock skew was planned at 0.223 ns by the clock trim and came out at 0.256 ns after the hold repair and the setup finish, with ``u_channel0/u_noise/z[0]`` latest.
So the fix takes the clock network under 4.6 mW on the base, and a release with it also needs the final slew repair to take delay cells and the skew margin to hold after the last repairs.

While the run was in its ECO A stage, a mistaken ``make route-image FLOW_DIR=build/flow/base`` in the same clone started the flow in the base folder on other cores (17:22 to 17:52, stopped in detailed routing).
It rewrote ``results/1_synth.v`` there with a netlist byte-equal to the flow's, and added stage files, which were deleted; the base database, DEF, GDS and netlist (written at 17:12 and 17:13) were not touched.
The figures above come from that base; none of them is handed over.

What failed or went unchecked
=============================

* The clock network misses the plan's 4.6 mW by 0.18 mW on all three release 1.2 databases; the integration notes list it.
* The run with the fix met 4.6 mW on its base but failed sign-off (slew at two SRAM data pins) and the clock check (0.256 ns), and its ECOs were not signed off; the fix is not in the project's flow.
* The cause of the extra post-route pads was not analysed.
* The stale slews were reproduced only in scratch sessions, whose scripts are not part of the project; the two tree logs above are.
