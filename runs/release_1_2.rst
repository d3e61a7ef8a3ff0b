===========
Release 1.2
===========

Release 1.2 hands over three routed databases of Waiuku-JIG whose base carries a pool of 4,511 spare cells for the next stepping: the base, the base with ECO A, and the base with ECO A and ECO B.
They were built by ``make signoff THREADS=8`` from a clone of b6bd0ca whose ``build/`` started empty, in one run with no change pulled in, from 03:26 to 07:03 UTC.
It ended with "SIGNOFF TARGET: listed in signoff/pending" for the eight steps of the metal-only ECO B, the only steps that failed, each listed in ``signoff/pending``, and then "SIGNOFF TARGET: every step passed", the target's line for a run whose only failures are listed; ``make`` exited with 0.
``signoff run --release`` and ``signoff run --record`` were run on each configuration by hand at 4 threads, beside the run, once its database was built, with ``runs/signoff.csv`` and ``signoff/pending`` copied into each ECO copy first; all three passed their release bars, and the records moved by at most 0.03% (power 56.773 to 56.774 mW on the base, setup 0.104878 to 0.104855 ns on eco_a).
``.ci/run`` passed in a fresh clone of b6bd0ca with an empty ``build/`` and ``HOME`` (8 minutes).
Later commits change documents and records only.

Release 1.2 was first declared at 18b027a, whose run (section First run at 18b027a) left the word clock skew of ECO A and ECO B at 0.253 and 0.258 ns against 250 ps.
b6bd0ca differs from it in the flow by one step, the clock trim after the setup repair (``flow/clock_trim.tcl``, ``doc/floorplan.rst``), and in records and documents.
The balance stage read the same routed arrivals and planned the same 36 pads as in the first run, and the trim then sized two pads (clock trim log of the release run).

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Database
     - ``make signoff`` (whole run)
     - ``signoff run --release``
     - Own checks
   * - base (``build/flow/base``)
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed
     - four-state run, scan shift, clock check, SRAM ties (synthesized and final netlists), post-check, views with port report: pass
   * - eco_a (``build/eco_a/work/flow``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - four-state run on the patched RTL, scan shift, clock check, SRAM ties, views, no spare taken: pass
   * - eco_ab, ordinary ECO B (``build/eco_ab/work/flow``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - four-state run on the patched RTL, scan shift, clock check, SRAM ties, views, no spare taken: pass
   * - eco_ab, metal-only ECO B (``build/eco_ab/work/metal``)
     - not built: the scratch route left 24 violations at its cap
     - not run
     - not run, no database (listed in ``signoff/pending``)

The lock check found no locked files to compare from a clone outside the project's own folder and was not applicable in these runs; ``signoff lock`` in the project's own checkout, at the same files, passed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco_a
     - eco_ab
   * - Setup at ss (ns)
     - +0.106
     - +0.105
     - +0.103
   * - Hold, every mode and corner (ns)
     - +0.052
     - +0.053
     - +0.053
   * - Power at tt on the workload (mW)
     - 56.77
     - 56.81
     - 56.84
   * - Placed cells
     - 58,410
     - 58,639
     - 58,909
   * - Cell area (um2)
     - 345,326
     - 346,522
     - 348,115
   * - Utilization
     - 52.1%
     - 52.1%
     - 52.2%
   * - Cells added, removed, resized, moved
     -
     - 207, 0, 0, 0
     - 270, 0, 0, 0
   * - Spare cells taken (``make spare-use-check``)
     -
     - 0
     - 0
   * - Word clock register skew at ss (ns)
     - 0.229
     - 0.233
     - 0.237
   * - Clock pin slew at tt, worst (ps)
     - 134
     - 134
     - 134
   * - IR drop
     - 0.066%
     - 0.066%
     - 0.066%

Clock check on sign-off's SPEF at ss (``runs/reports/clock_check_release_1_2.txt``): word clock registers 3.009, 3.011 and 3.013 ns mean with 0.229, 0.233 and 0.237 ns of skew on the base, eco_a and eco_ab (0.094 ns at ff on the base), against 250 ps.
The latest register is ``u_channel1/u_biquad/partial_p[3]`` on all three (3.131, 3.134 and 3.141 ns); the earliest is ``u_channel0/u_sdm/residual1[1]`` on the base and eco_a (2.901 ns), on a leaf with no pad of its own, and ``u_channel0/u_linearizer/data_e8[9]`` on eco_ab (2.904 ns).
The two ECOs keep the tree and move the latest register 0.003 and 0.010 ns later (0.003 and 0.008 ns in the first run).
``cfg_clk`` registers 3.154 ns mean, +0.146 ns from the word clock mean in ``func`` and -0.611 ns in ``shift``; SRAM clock pins -0.150 to +0.064 ns from the word clock mean; insertion 3.009 ns; worst clock-path slew 0.419 ns; 10 clocked SRAM pins and 2 tied high; 105 idle spare flops left out of the clock and scan checks.
ECO B's two ``round_up`` flops joined the leaves of their biquads' output registers, so the word clock counts 1,017 registers on eco_ab.

The clock trim (``clock_trim.log`` of the repair stage) read the word clock registers from 2.881 to 3.131 ns after the setup repair, found no size of the cells ahead of the latest register that lowers it, sized the pad ahead of ``u_channel1/g_tone[0].u_tone/mag_e3[8]`` from clkbuf_2 to clkbuf_4 (2.881 to 2.916 ns) and the pad ahead of ``u_channel0/u_biquad/u1[9]`` to clkbuf_1 (2.899 to 2.920 ns), and stopped at ``u_channel0/u_sdm/residual1[1]`` (2.901 ns), whose leaf has no pad of its own; it planned 0.230 ns.

Power at tt on the workload by group (sign-off, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 base
     - base
     - eco_a
     - eco_ab
   * - SRAMs (macros)
     - 45.64
     - 45.64
     - 45.64
     - 45.64
   * - Clock network
     - 4.51
     - 4.78
     - 4.78
     - 4.78
   * - Registers
     - 2.48
     - 2.49
     - 2.50
     - 2.50
   * - Logic
     - 3.86
     - 3.87
     - 3.89
     - 3.92
   * - Total
     - 56.50
     - 56.77
     - 56.81
     - 56.84

Metal-only ECO B
================

``make signoff`` builds ECO B a second time from the spare cells (``make eco-ab-metal``) and runs the same sign-off and checks on it, with the misses that ``signoff/pending`` lists reported as open.
This is the third attempt of the plan's three, after the two development attempts of ``runs/spares_1_2.rst``, with the same stage as in the first release run; its start, ECO A, differs from the first run's only by the two sized clock pads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Pin access (``flow/eco_spare_access.py``)
     - 309 of 4,511 spares without room for a contact beside the held met1, left out (308 in the first run)
   * - Patch onto spares (``flow/eco_spare_apply.tcl``)
     - 269 new cells folded onto spares, cones gathered on the loop islands; 270 spares taken with one loop tap behind a spare buffer, every kind at least twice within 150 um of ECO B's cells
   * - Loop taps
     - 8 taps under the reserve; channel 0 loop setup -0.245 ns before, +0.339 ns after four reading gates moved beside their drivers; ``round_up`` +0.533 and +0.416 ns; worst setup +0.105 ns, hold +0.25 ns on the stage's estimate
   * - Scratch route on met1 to met3, every other net held
     - 24 violations left at the cap of 40 iterations after 26 minutes (15 shorts, 9 metal spacing, all on met1), every one in channel 1's loop island (x 958 to 1,001 um, y 332 to 358 um) and 18 at spare pins, against held clock wiring (``clknet_pad_route_18``, a leaf net of channel 1's gate), the group's rerouted tie net ``spare_i1_0_lo`` and held biquad nets; the stage failed, as it must, and wrote no database
   * - Sign-off, scan shift, clock check, SRAM ties, spare count, masks, worst paths
     - not run, no metal-only database (listed in ``signoff/pending``)

The timing of the patch stage reads sign-off's SPEF for the unchanged nets and placement estimates for the changed ones, which read routed wires light, so it is no routed figure.
The plan's fallback therefore applies: the hand-off keeps the ordinary ECO B on the new base, and ``make eco-ab-metal`` stays buildable and listed in ``signoff/pending`` with these figures.
Its candidates for a next change are keeping each tie net's wiring and cutting only the branches to the freed pins, spreading channel 1's cone over less wired groups, and islands beside the loop with met1 kept free over their pins in the base.

Masks changed by ECO B
======================

``make mask-check`` takes an XOR of each mask layer of ECO A's and ECO B's GDS (``runs/reports/masks_release_1_2_eco_ab.txt``, run by hand on the release run's databases).
The ordinary ECO B that is handed over changes diff, poly, licon1, li1, mcon, met1, via, met2, via2, met3, via3, met4 and psdm, as in release 1.1 and the first run, and leaves nwell, nsdm, via4 and met5 as they were.
A metal-only ECO B would change only mcon to met3, but none was built.

First run at 18b027a
====================

Release 1.2 was first declared at 18b027a after ``make signoff THREADS=8`` from an empty ``build/`` (22:52 to 02:45 UTC).
It gave ``SIGNOFF PASS`` on the base (29 passed), ECO A and the ordinary ECO B (30 passed each), and ``signoff run --release`` passed on each; ``.ci/run`` passed at that commit.
Its figures were those above but for the word clock: skew 0.250, 0.253 and 0.258 ns at ss on the base, eco_a and eco_ab, between ``u_channel1/g_tone[0].u_tone/mag_e3[8]`` and ``u_channel1/u_biquad/partial_p[3]``, so the clock check missed 250 ps on both ECOs and ``make signoff`` ended with "SIGNOFF TARGET FAILED: clock-check_eco_a clock-check_eco_ab".
Its setup on eco_ab was +0.104 ns and its power 56.77, 56.81 and 56.84 mW.
The metal-only ECO B of that run took 270 spares (setup +0.105 ns on the stage's estimate) and left 31 violations at the route's cap of 40 iterations (18 shorts, 13 spacing), 30 of them in channel 1's loop island.
The ordinary ECO B changed diff, poly, licon1, li1, mcon, met1, via, met2, via2, met3, via3, met4 and psdm.

What failed or went unchecked
=============================

* The metal-only ECO B does not route clean after three attempts, so ECO B is handed over as an ordinary change, and the clocked spares and the metal-only sign-off configuration have not been used on a routed database. Listed in ``signoff/pending``.
* ``signoff run --release`` and ``--record`` were run by hand beside ``make signoff``, not by ``make release`` after it.
* The word clock skew of the ECOs, 0.233 and 0.237 ns, leaves 13 ps to the 250 ps target; the earliest register sits on a leaf with no pad of its own, which the trim cannot raise.
* The lock check was not applicable in the clone, and ``signoff lock`` passed in the project's checkout.
* Two mutants survive that no port test can catch (``doc/verification.rst``).
* The SRAM timing and power in every figure and view rest on the typical-only SRAM model and the specification's 5 mW a macro, and are estimates.
* The hand-off models carry no arcs for the AXI4-Lite ports, which are timed against a clock generated inside the block; their budgets stand in the integration notes.
