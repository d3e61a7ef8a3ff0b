=====================================================
base4: the base database for the ECOs
=====================================================

base4 is the frozen RTL (54e1646) through the flow with the divider clock mux hung at the port and a word clock leaf, and leaf clusters on the ungated and tone trees (``runs/divider_clock.rst``).
Synthesis to routing ran with ``make repair FLOW_DIR=build/base4`` on 8 threads.
``flow/cts.tcl`` then still held a late-cluster step, which moved no cluster at the tree stage: a rerun of the tree stage with it gave a byte-identical tree database, and the step has since moved to the post-route repair, where the parasitics show the lateness.

Repair rounds
=============

The first post-route repair (route_repair only) left three misses in the whole sign-off run:

::

    fail port_skew/func/ss_100C_1v60/clk: 0.53526 ns (at most 0.5), u_seq_in/restart_q[1]$_SDFF_PP0_/CLK at 3.782, mean 3.247
    fail slew/func/ss_100C_1v60: 1 pins over; worst place10145/A 1.649 ns (at most 1.5)
    fail hold/shift/ff_n40C_1v95: -0.002611 ns, u_regs/table_data[17]$_DFFE_PP_/Q to u_channel0/u_sine_a/u_macro/din0[17]

* At the tree stage the seq_in cluster was on the mean (3.20 ns against 3.20 ns); routed, its leaf wire to the west edge made it late.
  ``flow/late_clusters.tcl`` now finds clusters more than 0.3 ns late on sign-off's SPEF, and the repair feeds them one level up (three clusters here, 0.46 to 0.58 ns late).
* The slew miss is ``table_address[1]``, driven by a sedfxtp_4 at full size across the die.
  The repair now puts a buf_8 halfway on a net that stays over the limit.
* Splitting long wires speeds up the configuration paths into the SRAM data pins, so shift hold at ff got worse (-0.11 ns on the flow's own check).
  ``flow/hold_repair.tcl`` repairs hold in the shift mode at ff on sign-off's SPEF after the setup repair (to +0.06 ns), with every clock net held.

The repair stages were run by hand on the routed base4 database in the order of ``flow.mk`` (parasitics, late clusters, route repair, parasitics, hold repair, GDS), because the stamps of the earlier stages had moved meanwhile.
base5, the same flow with a hold margin of 0.1 ns in the tree stage's shift pass, came out worse after its repair (setup -0.453 ns, 13 slew pins, 16 hold endpoints in shift) and was dropped; the margin is back at 0.05 ns.

Result
======

``signoff run signoff/jig.toml -D flow=build/base4/repair`` (build/signoff/base4f), whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - First repair
     - Final repair
   * - Setup at ss
     - +0.31 ns (flow's own figure)
     - +0.137 ns
   * - Hold, every mode and corner
     - -0.0026 ns (shift, ff)
     - +0.045 ns
   * - Slew over the limit
     - 1 pin
     - 0
   * - Port register skew (func, ss)
     - 0.535 ns over 0.5
     - within
   * - Clock pin slew at tt
     - within
     - 109.5 ps
   * - DRC, LVS, antenna
     - clean
     - clean

Every check passed except ``clocks`` and ``record``, which failed only on the two pending rows that no longer had a miss under them and on the recorded cell area and wire length; the rows were removed and the run was repeated with ``--record``.

The project's own clock check (``make clock-check`` on the same SPEF) still misses the plan's targets: word clock register skew 0.630 ns (250 ps), one SRAM clock pin 0.373 ns after the mean (300 ps), and 17 clock tree pins over the SDC's 0.5 ns clock-path slew at ss, worst 0.622 ns at the input of a cluster that the repair fed one level up.
These stand in ``signoff/pending``.
