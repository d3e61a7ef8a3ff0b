===========
Release 1.2
===========

Release 1.2 hands over three routed databases of Waiuku-JIG whose base carries a pool of 4,511 spare cells for the next stepping: the base, the base with ECO A, and the base with ECO A and ECO B.
They were built by ``make signoff THREADS=8`` from a clone of 18b027a whose ``build/`` started empty, in one run with no change pulled in, from 22:52 to 02:45 UTC.
It ended with "SIGNOFF TARGET: listed in signoff/pending" for the eight steps of the metal-only ECO B and "SIGNOFF TARGET FAILED: clock-check_eco_a clock-check_eco_ab", the word clock skew of the two ECO databases, so ``make`` exited with an error.
``signoff run --release`` and ``signoff run --record`` were run on each configuration by hand at 4 threads, beside the run, once its database was built; the records came out equal to those already in ``runs/signoff.csv``.
``.ci/run`` passed in a fresh clone of 18b027a with an empty ``build/`` and ``HOME`` (9 min 56 s).
Later commits change documents and records only.

The base, ECO A and the ordinary ECO B equal the development runs of ``runs/spares_1_2.rst`` in every sign-off figure, because the flow and its inputs are the same and every stage repeats at a fixed thread count.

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
     - ``SIGNOFF PASS``, 30 passed (second run; the first, started before the run had copied the records into the ECO copy, failed only its record check)
     - four-state run on the patched RTL, scan shift, SRAM ties, views, no spare taken: pass; clock check: skew 0.253 ns, missed
   * - eco_ab, ordinary ECO B (``build/eco_ab/work/flow``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - four-state run on the patched RTL, scan shift, SRAM ties, views, no spare taken: pass; clock check: skew 0.258 ns, missed
   * - eco_ab, metal-only ECO B (``build/eco_ab/work/metal``)
     - not built: the scratch route left 31 violations at its cap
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
     - +0.104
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
     - 345,325
     - 346,521
     - 348,114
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
   * - Clock pin slew at tt, worst (ps)
     - 134
     - 134
     - 134
   * - IR drop
     - 0.066%
     - 0.066%
     - 0.066%

Clock check on sign-off's SPEF at ss (``runs/reports/clock_check_release_1_2.txt``): word clock registers 3.008, 3.011 and 3.014 ns mean with 0.250, 0.253 and 0.258 ns of skew on the base, eco_a and eco_ab (0.104 ns at ff on the base), between ``u_channel1/g_tone[0].u_tone/mag_e3[8]`` and ``u_channel1/u_biquad/partial_p[3]`` on all three.
``cfg_clk`` registers 3.154 ns mean, +0.146 ns from the word clock mean in ``func`` and -0.611 ns in ``shift``; SRAM clock pins -0.150 to +0.065 ns from the word clock mean; worst clock-path slew 0.419 ns; 10 clocked SRAM pins and 2 tied high; 105 idle spare flops left out of the clock and scan checks.
ECO B's two ``round_up`` flops joined the leaves of their biquads' output registers, so the word clock counts 1,017 registers on eco_ab.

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
     - 4.77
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
This is the third attempt of the plan's three, after the two development attempts of ``runs/spares_1_2.rst``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Pin access (``flow/eco_spare_access.py``)
     - 308 of 4,511 spares without room for a contact beside the held met1, left out
   * - Patch onto spares (``flow/eco_spare_apply.tcl``)
     - 269 new cells folded onto spares, cones gathered on the loop islands; 270 spares taken with one loop tap behind a spare buffer, every kind at least twice within 150 um of ECO B's cells
   * - Loop taps
     - channel 0 loop setup -0.245 ns before, +0.340 ns after four reading gates moved beside their drivers; ``round_up`` +0.534 and +0.417 ns; worst setup +0.105 ns, hold +0.25 ns on the stage's estimate
   * - Scratch route on met1 to met3, every other net held
     - 31 violations left at the cap of 40 iterations after 36 minutes (18 shorts, 13 metal spacing), 30 of them in channel 1's loop island and 23 at spare pins; the stage failed, as it must, and wrote no database
   * - Sign-off, scan shift, clock check, SRAM ties, spare count, masks, worst paths
     - not run, no metal-only database (listed in ``signoff/pending``)

The timing of the patch stage reads sign-off's SPEF for the unchanged nets and placement estimates for the changed ones, which read routed wires light, so it is no routed figure.
What is left of the route sits in channel 1's loop island, where the rerouted tie net of a group runs beside held clock and signal wiring.
The plan's fallback therefore applies: the hand-off keeps the ordinary ECO B on the new base, and ``make eco-ab-metal`` stays buildable and listed in ``signoff/pending`` with these figures.
Its candidates for a next change are keeping each tie net's wiring and cutting only the branches to the freed pins, spreading channel 1's cone over less wired groups, and islands beside the loop with met1 kept free over their pins in the base.

Masks changed by ECO B
======================

``make mask-check`` takes an XOR of each mask layer of ECO A's and ECO B's GDS (``runs/reports/masks_release_1_2_eco_ab.txt``, run by hand on the release run's databases).
The ordinary ECO B that is handed over changes diff, poly, licon1, li1, mcon, met1, via, met2, via2, met3, via3, met4 and psdm, as in release 1.1, and leaves nwell, nsdm, via4 and met5 as they were.
A metal-only ECO B would change only mcon to met3, but none was built.

What failed or went unchecked
=============================

* Word clock skew of 0.253 ns on eco_a and 0.258 ns on eco_ab against 250 ps (clock check); the base sits at 0.250 ns, and the balance pads in steps of 0.23 ns (``runs/spares_1_2.rst``). Listed in ``signoff/pending``.
* The metal-only ECO B does not route clean after three attempts, so ECO B is handed over as an ordinary change, and the clocked spares and the metal-only sign-off configuration have not been used on a routed database. Listed in ``signoff/pending``.
* ``signoff run --release`` and ``--record`` were run by hand beside ``make signoff``, not by ``make release`` after it; the first ``--release`` run on eco_a started before the ECO copy held ``runs/signoff.csv`` and failed only its record check, and was run again.
* The lock check was not applicable in the clone, and ``signoff lock`` passed in the project's checkout.
* Two mutants survive that no port test can catch (``doc/verification.rst``).
* The SRAM timing and power in every figure and view rest on the typical-only SRAM model and the specification's 5 mW a macro, and are estimates.
* The hand-off models carry no arcs for the AXI4-Lite ports, which are timed against a clock generated inside the block; their budgets stand in the integration notes.
