==================================
make signoff from a clean checkout
==================================

The clean run builds the frozen RTL (54e1646) to the three hand-off databases with ``make signoff THREADS=8``, in a checkout of its own whose ``build/`` started empty.
It began at 1248e87 and stopped at the base's first whole sign-off run, which failed (setup, hold, port skew; ``runs/clock_tree_halving.rst``).
Each fix was committed and pulled into the same checkout, and ``make`` rebuilt only the stages whose inputs changed in content: the repair three times, then the new setup finish stage, the ECOs and the sign-off runs.
Synthesis, floorplan, placement, clock tree and routing ran once, and their placed database equals base4's byte for byte.
The last ``make signoff`` ran at 598192b plus the recorded figures (e66d24a).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree (``clock_tree_cts.log``)
     - word clock skew 0.301 ns and worst tree slew 0.335 ns at ss on the placement estimate
   * - Detailed route
     - 0 violations
   * - Clock split
     - one net of the ungated tree, routed round the sine SRAMs' pin fields at 0.407 pF, split over a second driver
   * - Route repair
     - setup +0.31 ns in its own view, 13 long wires split
   * - Hold repair
     - func at ff to +0.08 ns, shift at ff to +0.06 ns
   * - Setup finish
     - 6 cells upsized on the two paths that missed by 74 ps (cfg_clk into channel 1's noise scaling), +0.148 ns in its own view, 0 DRC
   * - ECO A
     - 208 cells added, repair round 2 leaves no changed net over a limit
   * - ECO B
     - 269 cells added, no changed net over a limit

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco_a
     - eco_ab
   * - Verdict in ``make signoff``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
   * - Setup at ss (ns)
     - +0.131
     - +0.138
     - +0.138
   * - Hold, every mode and corner (ns)
     - +0.058
     - +0.057
     - +0.057
   * - Cells added, moved
     - 
     - 208, 0
     - 269, 0
   * - Cell area (um2)
     - 313,660
     - 314,840
     - 316,420
   * - Power at tt on the workload (mW)
     - 61.2
     - 61.3
     - 61.3
   * - IR drop
     - 0.066% (1.18 mV)
     - 
     - 

The ECO figures were first recorded by ``--record`` runs of the same databases in their copies, whose only failures were pending rows with nothing left under them; the pending list was then cleared of them, and the runs of ``make signoff`` matched the records.
Scan shift passes on all three netlists, and the clock check misses only the skew on all three (0.476, 0.477 and 0.478 ns at ss), since the ECOs keep the tree.

Project checks on the base:

.. code-block:: text

   XSIM PASS: no X or Z on the control outputs from edge 20 after a four-state reset, both channels started and stopped
   SCAN PASS: 8 chains, 280 bits shifted per pass
   POST utilization 51.04 core 3006724
   POST reserve e5_sum u_channel0 pins 17 slack 5.5577
   POST reserve biquad_out u_channel1 pins 16 slack 1.5288
   VIEWS RESULT PASS (build/views/handoff)
   CLOCK MISSED func/slow: skew 0.476 ns among the clk registers, limit 0.250

The clock check passes on the clock-path slew (worst 0.405 ns at ss, 0.184 ns at ff), on the SRAM clock pins (-0.188 to +0.230 ns from the word clock mean) and on the ``cfg_clk`` offset (-0.104 ns), and misses the skew target (``signoff/pending``).

What went unchecked
===================

* The run was not repeated from an empty ``build/`` after the last fixes; the stages that ran once are unchanged in content by them.
* The ECO stages reran on every change of a copied file in the first attempts, because the ECO rules after the copy go by date.
