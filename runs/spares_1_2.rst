=====================================================
Spare pool and metal-only ECO B, release 1.2 runs
=====================================================

Release 1.2 puts a pool of spare cells into the base and builds ECO B from it as a metal-only change (plan, section "Release 1.2: spare cells and ECO B as a metal-only change").
These are the development runs of that work, on 8 threads from the flow's stages, not a release run.
The first release run at 18b027a (``runs/release_1_2.rst``) repeats the dev base, ECO A and the ordinary ECO B in every sign-off figure; the release run at b6bd0ca adds the clock trim.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - What it is
   * - trial
     - first pool (grid of 140 um with one extra point in each square over the late-change units, no islands), commit 3f82934's stitch and checks
     - synthesis to the repaired base; ECO B folded onto spares and routed on the finished database before repair, not on base plus A
   * - dev
     - the committed pool (70 um over the late-change units, loop islands), the setup finish's slew sizing and the clock balance threshold of a0aa347
     - ``make base`` from global placement, ECO A and the ordinary ECO B by ``make eco-a`` and ``make eco-ab``, the metal-only ECO B by the stages of ``make eco-ab-metal`` at 67e5a42; ``signoff run`` on each

The pool
========

``checks/spares/spare_pool.py`` on the dev base:

.. list-table::
   :header-rows: 1

   * - Groups
     - Count
     - Cells
     - Area (um2)
   * - general (5 fill-in)
     - 105
     - 2,415
     - 16,685
   * - dense
     - 85
     - 2,040
     - 12,550
   * - loop islands
     - 8
     - 234
     - 1,164
   * - loop repeaters
     - 4
     - 20
     - 145
   * - clocked flops
     - 2
     - 6
     - 113
   * - total, ties included
     - 204
     - 4,715
     - 30,656

That is 8.4% of the 56,177 placed cells without taps and diodes and 1.02% of the core, against the plan's estimate of 2 to 4% of the cells and about 1% of the core.
The count is higher than the estimate because the late-change units cover most of the middle of the die, so the halved pitch put 85 dense groups there.
Every placed cell has a group within 98.8 um (``flow/spares.tcl``), and the densest 100 um window near the biquads is at 62.6% (``make post-check``, limit 65%).

The base
========

Sign-off on the dev base passes every check but the record, whose cell area moved 10% with the pool; a second run with ``--record`` gave ``SIGNOFF PASS`` and renewed ``runs/signoff.csv``, which the release databases must meet within 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Dev base
     - Release 1.1 base
   * - Setup at ss / hold
     - +0.106 / +0.052 ns
     - +0.368 / +0.041 ns
   * - Power at tt on the workload
     - 56.77 mW (clock network 4.77)
     - 56.50 mW (4.51)
   * - Placed cells, cell area, utilization
     - 58,410, 345,325 um2, 52.1%
     - 54,130, 312,855 um2, 51.0%
   * - Word clock insertion and skew at ss (``make clock-check``)
     - 3.008 ns, 0.250 ns
     - 3.024 ns, 0.238 ns
   * - ``cfg_clk`` insertion at ss, offset in ``func`` and ``shift``
     - 3.154 ns, +0.146 ns, -0.611 ns
     - 2.964 ns, -0.060 ns, -0.405 ns
   * - ECO reserves at ss: E5 sum, biquad output, biquad state
     - 6.998, 1.484, 0.936 ns
     - (state not checked)
   * - IR drop, DRC, LVS, antenna
     - 0.066%, clean, clean, clean
     - same

The clock power rose by 0.26 mW with 36 clkbuf_2 pads of the post-route balance (15 in release 1.1).
On the trial base the balance also padded ``cfg_clk``, whose spread was already 0.200 ns, and took its insertion to 3.201 ns, over the 3.2 ns limit; a tree within 0.22 ns now keeps its routed delays.
The trial base also failed sign-off's electrical check on one scan output (1.547 ns, 106 fF at ss) that the shift-mode hold repair had loaded after the last slew repair; the setup finish now sizes up drivers within 5% of the slew limit.

ECO A and the ordinary ECO B
============================

Both were made as in release 1.1 on the dev base, and their sign-off runs with ``--record`` pass every check.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup / hold
     - Power
     - Cells added
     - Spares used
     - Word clock skew at ss
   * - ECO A
     - +0.105 / +0.053 ns
     - 56.81 mW
     - 207, none moved
     - 0 of 4,511, none moved
     - 0.253 ns (missed)
   * - ECO B, ordinary
     - +0.104 / +0.053 ns
     - 56.84 mW
     - 270, none moved
     - 0, none moved
     - 0.258 ns (missed)

The first ECO runs put each new register ahead of the nearest chain flop, which after the clocked spares lay in the longer chains, and the scan shift simulation failed on chain lengths of 216 to 218.
The ECO stage now puts a new register only into the shortest chains, and both ECOs were made again; the table gives the second runs.

The word clock skew of the dev base sits exactly at the 250 ps limit (earliest ``u_channel1/g_tone[0].u_tone/mag_e3[8]``, latest ``u_channel1/u_biquad/partial_p[3]``), and the ECOs' rerouting moves it a few ps over.
The balance pads in steps of one clkbuf_2 (about 0.23 ns), so a branch early by less than 0.18 ns is left as it is; that step is what limits it.

We tried a finer step on the same routed tree (``make base`` again from the dev run's routed database, commit 36c4ebd).
After padding, each leaf cell that drives only sinks was made one or two sizes smaller where that took up its lead without passing the latest sink, timed on sign-off's SPEF with the leaf's output slew held under 0.45 ns at ss, and leaves with one or two sinks that no size slowed got one more pad.

.. list-table::
   :header-rows: 1

   * - Balance
     - Planned spread
     - Skew at ss (clock check)
     - Sign-off
   * - pads alone (dev base)
     - 0.228 ns
     - 0.250 ns
     - ``SIGNOFF PASS``
   * - pads, 136 leaves smaller, 4 extra pads
     - 0.210 ns
     - 0.230 ns (on the repaired database's SPEF)
     - ``SIGNOFF FAIL``: clocks, 293 ps of slew at tt on ``u_channel1/u_biquad/u1[9]``, 487 of 1,732 clock pins over 150 ps
   * - leaf slew capped at the worst leaf as built (0.220 ns), 73 leaves smaller, 6 extra pads
     - 0.223 ns
     - not run
     - not run

Most early leaves are clock gates with one to three sinks, where a smaller cell is hardly slower, so only the slew that sign-off bars buys the step.
Making the latest leaves larger was tried on the plan alone and gained at most 0.008 ns (two clkbuf_8 leaves to clkbuf_16), because the latest leaves are already at their largest size.
The first release run kept the pads alone (18b027a), and its ECO skew misses were listed.
The release run at b6bd0ca sizes the pads themselves after the setup repair (``flow/clock_trim.tcl``): a pad drives one clock input, so a clkbuf_1 to clkbuf_16 in its place moves its leaf 0.013 to 0.035 ns later with little slew, and the base came to 0.229 ns and its ECOs to 0.233 and 0.237 ns (``runs/release_1_2.rst``).

Metal-only ECO B
================

.. list-table::
   :header-rows: 1

   * - Attempt
     - Method
     - Result
   * - 1 (trial base, first pool)
     - each new cell on the nearest free spare of its cell to the median of its nets, with four sweeps
     - setup -4.36 ns at ss on the estimate, at both ``round_up`` inputs; the scratch route ended after 64 iterations with 10 shorts and spacing errors at spare pins under held met1
   * - 2 (dev base plus A, committed pool)
     - as 1, then each ``round_up`` cone gathered on its loop island and improved by moves and swaps that shorten its nets; spares with a pin under held met1 count 50 um further
     - setup -0.24 ns on the estimate, now on ``u_channel0/u_biquad/state_s`` (the loop taps), worst ``round_up`` input +0.39 ns; 269 spares taken, each kind with at least twice its take within 150 um; the scratch route did not converge (2,964 violations after the first iteration, 326 after 10, 62 after 30, 61 after 39, stopped after 75 minutes)

   * - 3 (dev base plus A, trial at 4 threads)
     - as 2, with spares that have no room for a contact beside the held met1 left out (308 of 4,511, against 2,152 marked by attempt 2's test on the same database), and the loop taps under 0.3 ns mended from spares (one tap behind a spare buffer, four cone gates moved beside their drivers); the scratch route stopped after 40 iterations
     - setup +0.105 ns on the estimate (channel 0 loop -0.245 to +0.340 ns, ``round_up`` +0.534 ns; channel 1 loop +0.347 ns), 270 spares taken; 31 violations left at the cap after 53 minutes (18 shorts, 13 spacing), 30 of them in channel 1's loop island, many against the rerouted tie net ``spare_i1_0_lo``

Both figures of setup are the ECO stage's own timing: sign-off's SPEF for the unchanged nets and placement estimates for the changed ones, which read routed wires light.
No metal-only database has been written, so none has been signed off, and ``make spare-use-check`` and ``make mask-check`` have not run on one.

Attempt 1 placed each gate of a ``round_up`` cone beside its nets, and the cone of 14 levels hopped between groups 70 to 140 um apart at nearly every level (net loads of 20 to 50 fF on unit-drive cells, 0.6 to 1.6 ns a level).
The loop islands and the gathering of each cone on its island cut the cone's wiring from 20,431 to 8,044 um in channel 0 and the ``round_up`` inputs from -4.36 to +0.39 ns.
What is left is the loop itself: the taps on the carry-save nets now reach the island, and the state registers lose 1.18 ns against the base's 0.936 ns of reserve.
The islands also sit where the held wiring is densest, and 2,154 of the 4,511 spares have a signal pin under another net's met1 (``flow/eco_spare_access.py``, a conservative test that also marks pins with room for a contact); routed there with every other net held, the changed nets left shorts and spacing errors at those pins.

Attempt 3 took the two causes that attempt 2 left.
A finer pin-access test left out only the spares where no contact fits, and the loop taps were mended where they cost setup, which met the estimate on both channels.
Only one tap found a spare buffer nearer its driver than its loads (the loop repeater groups stood 108 to 258 um from the channel 0 drivers that mattered), so the other taps were mended by moving the reading gate.
The route came closer (31 violations against 61) but not clean, and what is left sits in channel 1's island, where the tie net of a group is routed again beside held clock and signal wiring.
The pin-access test did not predict which spares fail: about half the taken spares and about half the failing ones have held met1 over a pin.
So the limit is now the wiring density in the island, not pin access.
Untried candidates for a next change are keeping each tie net's wiring and cutting only the branches to the freed pins, spreading the channel 1 cone over less wired groups, and islands placed beside the loop with met1 kept free over their pins in the base.

What failed or went unchecked
=============================

* These are development runs; the release run and what it left open are in ``runs/release_1_2.rst``.
* The word clock skew of the ECO databases in these runs is over 250 ps (section above), so the clock check fails on them; the release run at b6bd0ca, with the clock trim, passes it.
* The metal-only ECO B meets setup only on the ECO stage's estimate and does not route clean; it has no sign-off run.
* The trial base's ECO B ran on the finished database before repair, with its own parasitics, not on base plus A.
* The picture of the spares that ECO B took comes from the metal-only ECO B stage's patched database (``make spares-image`` with ``IMAGE_DB`` set to ``build/eco_ab/work/metal/eco_spares.odb``), not from a signed-off database.
