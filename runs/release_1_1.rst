===========
Release 1.1
===========

Release 1.1 hands over three routed databases of Waiuku-JIG with the clocks of the unused SRAM ports tied off and a new word clock tree: the base, the base with ECO A, and the base with ECO A and ECO B.
It was built by ``make signoff THREADS=8`` from a checkout of 95034d2 whose ``build/`` started empty, in one run with no change pulled in, from 09:49 to 12:40 UTC, and ended with "SIGNOFF TARGET: every step passed".
``signoff run --release`` was then run on each configuration with the commands of ``make release``, by hand and side by side at 5 threads, the base's while the ECOs were still being built.
Later commits change documents only.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Database
     - ``make signoff`` (whole run)
     - ``signoff run --release``
     - Own checks
   * - base (``build/flow/base``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - four-state run, scan shift, clock check, SRAM ties (synthesized and final netlists), post-check, views with port report: pass
   * - eco_a (``build/eco_a/work/flow``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - four-state run on the patched RTL, scan shift, clock check, SRAM ties, views: pass
   * - eco_ab (``build/eco_ab/work/flow``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - four-state run on the patched RTL, scan shift, clock check, SRAM ties, views: pass

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco_a
     - eco_ab
   * - Setup at ss (ns)
     - +0.368
     - +0.368
     - +0.126
   * - Hold, every mode and corner (ns)
     - +0.041
     - +0.042
     - +0.041
   * - Power at tt on the workload (mW)
     - 56.50
     - 56.54
     - 56.56
   * - Clock network power (mW)
     - 4.51
     - 4.51
     - 4.51
   * - Placed cells
     - 54,130
     - 54,350
     - 54,619
   * - Cell area (um2)
     - 312,855
     - 314,024
     - 315,609
   * - Utilization
     - 51.0%
     - 51.1%
     - 51.1%
   * - Cells added, removed, resized, moved
     - 
     - 206, 0, 0, 0
     - 269, 0, 0, 0
   * - Clock pin slew at tt, worst (ps)
     - 134
     - 134
     - 134
   * - IR drop
     - 0.066%
     - 0.066%
     - 0.066%

Clock check on sign-off's SPEF at ss: word clock registers 3.024, 3.026 and 3.027 ns mean with 0.238, 0.238 and 0.242 ns of skew on the base, eco_a and eco_ab (0.096 ns at ff on the base), ``cfg_clk`` 2.964 ns on all three, SRAM clock pins -0.115 to +0.027 ns from the word clock mean on the base, worst clock-path slew 0.435 ns, 10 clocked SRAM pins and 2 tied high.
ECO A's two ``DITHER`` flops joined the ``cfg_clk`` leaf of their channel's ``ON`` bit, and ECO B's two ``round_up`` flops the leaves of their biquads' output registers, so the word clock counts 1,013 registers on eco_ab.

Power at tt on the workload by group (sign-off, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 base
     - base
     - eco_a
     - eco_ab
   * - SRAMs (macros)
     - 48.81
     - 45.64
     - 45.64
     - 45.64
   * - Clock network
     - 6.12
     - 4.51
     - 4.51
     - 4.51
   * - Registers
     - 2.49
     - 2.48
     - 2.49
     - 2.49
   * - Logic
     - 3.82
     - 3.86
     - 3.90
     - 3.92
   * - Total
     - 61.24
     - 56.50
     - 56.54
     - 56.56

Notes
=====

* The base of this run equals that of the run at bddd7fd (``runs/clock_tree_1_1.rst``, run 4) in every sign-off figure, though the repaired database differs from it in a few bytes.
* ``make ci`` fails at 95034d2 in its flow check, which took the two tied ``clk1`` pins for unclocked clock pins. The check accepts a clock pin tied high by a tie cell from 3276a53 on. ``.ci/run`` passes in a fresh clone of d1dcbfe with an empty ``build/`` and an empty ``HOME``. ``make signoff`` does not run that check, so the release databases are unchanged.
* The records in ``runs/signoff.csv`` come from ``--record`` runs on the run 3 tree and its ECOs, and every figure of this run lies within their 2%.

Open
====

* Two mutants survive that no port test can catch (``doc/verification.rst``).
* The SRAM timing and power in every figure and view rest on the typical-only SRAM model and the specification's 5 mW a macro, and are estimates.
* The word clock skew of 0.238 ns leaves 12 ps to the plan's 250 ps, and holds only after the post-route balance stage.
* The hand-off models carry no arcs for the AXI4-Lite ports, which are timed against a clock generated inside the block; their budgets stand in the integration notes.
* The per-word gating of configuration registers that the plan allows was not built.
