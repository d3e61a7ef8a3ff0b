===========
Release 1.0
===========

Release 1.0 hands over three routed databases of Waiuku-JIG, each as GDS with its views: the base, the base with ECO A, and the base with ECO A and ECO B.
It is declared at commit e66d24a, the commit at which the last ``make signoff`` of the clean run ran (``runs/clean_signoff.rst``); later commits change documents only.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Database
     - ``make signoff`` (whole run)
     - ``signoff run --release``
     - Scan shift
     - Clock check
   * - base (``build/flow/base``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - pass, 8 chains
     - skew missed (0.476 ns at ss), slew and SRAM pins pass
   * - eco_a (``build/eco_a/work/flow``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - pass
     - skew missed (0.477 ns at ss), slew and SRAM pins pass
   * - eco_ab (``build/eco_ab/work/flow``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - pass
     - skew missed (0.478 ns at ss), slew and SRAM pins pass

The four-state run, the post-check (utilization 51.0%, ECO reserves 5.56 and 1.53 ns against 2.5 and 1.0 ns) and the hand-off views with their read-back pass on the base.
The release runs were started by hand with the commands of ``make release``, side by side at 4 threads each, so that they ended within the session.

Open
====

* Word clock register skew 0.476 ns at ss against the plan's 250 ps (``signoff/pending``), after three attempts recorded in ``runs/clock_tree_halving.rst``. The sign-off command's own skew checks (port registers, clock pin slew) pass on all three databases.
* Two mutants survive that no port test can catch (``doc/verification.rst``).
* The SRAM timing in every figure and view rests on the typical-only SRAM model and is an estimate.
