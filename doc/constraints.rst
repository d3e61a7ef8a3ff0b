=============================
Waiuku-JIG timing constraints
=============================

The block has one clock source, the word clock at ``clk``.
The configuration clock is the word clock divided by two in ``jig_clkgen`` and reaches its registers through the test clock mux, and its forwarded copy leaves at ``cfg_clk_o``.
All clocks are synchronous, so every path between them is timed and no clock group is declared.

We constrain two modes.
``constraints/jig_func.sdc`` is the functional mode, which the flow also reads, and ``constraints/jig_shift.sdc`` is scan shift and capture.
Both source ``constraints/jig_common.sdc`` for drivers, loads, slew limits, derates and the reset bounds.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - ``func``
     - ``shift``
     - Setup uncertainty (func, shift)
   * - ``clk``
     - port ``clk``
     - 12.121 ns
     - 40 ns
     - 0.364 ns, 1.2 ns
   * - ``cfg_clk``
     - ``u_clkgen/u_clock_mux/u_cell/X``
     - ``clk`` divided by 2, 24.242 ns
     - ``clk`` divided by 1, 40 ns
     - 0.727 ns, 1.2 ns
   * - ``cfg_clk_o``
     - port ``cfg_clk_o``
     - ``cfg_clk`` divided by 1
     - ``cfg_clk`` divided by 1
     - 0.727 ns, 1.2 ns

Hold uncertainty is 0.05 ns on every clock.
``cfg_clk`` is created on the mux output and not on the divider register, because a generated clock on the divider's own output crashes the clock tree builder.
Only one generated clock sits on the mux pin in each mode, since two on one pin stop the tree builder as well.

Modes
=====

* ``func``: ``test_mode`` and ``scan_en`` are 0 by case analysis. The mux passes the divider, and the clock gates follow their enables.
* ``shift``: ``test_mode`` is 1 by case analysis and ``scan_en`` is left free, so shift and capture paths are both timed for setup and hold at 40 ns at both corners.

In ``shift`` the mux passes ``clk`` itself onto the ``cfg_clk`` tree.
The tree is balanced in functional mode with the divider in the path, so in ``shift`` the configuration registers are clocked early by the divider's clock-to-Q (about 0.6 ns at ss and 0.2 ns at ff).
Paths from configuration registers into word-clock registers lose that much hold margin in ``shift``, and the flow must repair hold in that mode as well.

Slow-corner budgets
===================

Timing is signed off at ss_100C_1v60 for setup, with 5% OCV derates early and late on cells and nets.
The SRAMs have a typical view only, and their delays are derated by 10%.
Each budget below is the time left for clock-to-Q, logic, wire and setup after the uncertainty.
The derate then takes about 5% of it, and a further 10% of the clock tree latency that launch and capture do not share.

Word clock to word clock
   12.121 - 0.364 = 11.757 ns.
   With about 1 ns of unshared tree this leaves (11.757 - 0.1) / 1.05 = 11.1 ns of underated delay.

Word clock to SRAM
   The address, mask, select and data pins have a flat setup of 0.103 ns.
   We allow the SRAM clock pins to be up to 0.3 ns ahead of the register mean, so 11.757 - 0.103 - 0.3 = 11.35 ns, or 10.8 ns underated.

SRAM to register
   Read data changes after the falling edge at 6.061 ns.
   The slowest typical clock-to-data of 0.484 ns, derated by 10%, puts it at 6.6 ns, or 6.9 ns with the SRAM clock 0.3 ns late.
   Against 11.757 ns this leaves about 4.8 ns for the wire and setup of the register beside the data pins, so no logic is allowed before it.

``cfg_clk`` to ``clk``, and back
   ``cfg_clk`` rises on every second ``clk`` edge, so both directions are single word-clock paths.
   Into ``clk``: 12.121 - 0.364 - 0.3 = 11.46 ns, with 0.3 ns for the offset between the two trees.
   Into ``cfg_clk`` the capture clock's uncertainty applies: 12.121 - 0.727 - 0.3 = 11.09 ns.

AXI4-Lite inputs against ``cfg_clk_o``
   Input delay 12.121 ns from the pin's edge, captured one ``cfg_clk`` period later: 24.242 - 12.121 - 0.727 = 11.39 ns.
   The budget grows by the amount that the registers are clocked later than the ``cfg_clk_o`` pin.
   By the same amount the inputs need hold delay, because their minimum input delay is 0.

AXI4-Lite outputs against ``cfg_clk_o``
   Output delay 12.121 ns: 11.39 ns, less the amount that the registers are clocked later than the pin.
   An early forwarded clock helps the inputs and costs the outputs the same time.

``seq_`` inputs
   Input delay 5.5 ns from the mean clock arrival at the registers: 12.121 - 5.5 - 0.364 = 6.26 ns to the E0 registers.

``dl_`` outputs
   Output delay 4.849 ns (40% of the period, rounded up): 12.121 - 4.849 - 0.364 = 6.91 ns from the output registers at the linearizer data pins to the east edge.

Port budgets
============

Port delays count from the mean clock arrival at the registers once the tree is built, and from ``cfg_clk_o`` for the AXI4-Lite ports.
Every input is driven by a ``sky130_fd_sc_hd__buf_4``.
Outputs see 20 fF on the west edge and 10 fF on the east edge, where the delay-line drivers abut.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in, out (max)
     - ``shift`` in, out (max)
   * - ``seq_frame``, ``seq_restart``
     - ``clk``
     - 5.5 ns
     - 6.0 ns
   * - ``dl_*``
     - ``clk``
     - 4.849 ns
     - 6.0 ns
   * - ``axi_*``
     - ``cfg_clk_o``
     - 12.121 ns, 12.121 ns
     - 6.0 ns, 6.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 6.0 ns, 6.0 ns
     - 6.0 ns, 6.0 ns
   * - ``scan_en``
     - ``clk``
     - case analysis
     - 6.0 ns
   * - ``test_mode``
     - none
     - case analysis
     - case analysis
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - 6.0 ns bound
     - 6.0 ns bound

Every minimum delay is 0.
In ``shift`` the tester drives and strobes every data pin 6 ns from the clock edge, which leaves 40 - 6 - 1.2 = 32.8 ns.
In ``func`` the scan data pins get the same 6 ns, which leaves 5.76 ns between the pin and the first or last flop of a chain.

Slew limits
===========

The design limit is 1.5 ns, and clock paths are held to 0.5 ns at every corner.
Sign-off holds clock pins to 150 ps at the typical corner, which is roughly 0.25 ns at ss, so the clock limit leaves room for the mux and the SRAM branches.
The SRAMs' own limit of 0.04 ns on ``addr0``, ``addr1`` and ``wmask0`` cannot be met at ss, since even a ``buf_16`` gives about 50 ps into one pin.
These pins are held to the design limit instead and listed as macro pins in the sign-off configuration.
Their setup and hold tables do not depend on slew.

Exceptions
==========

There is no multicycle path, no clock group and no false path inside a clock.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Modes
     - Reason
   * - ``cfg_clk`` on the mux output
     - both
     - A generated clock on the divider's own output crashes the tree builder.
   * - ``cfg_clk_o`` on the output port
     - both
     - The AXI4-Lite master runs on this pin, and its budgets count from it.
   * - ``test_mode`` = 0, ``scan_en`` = 0
     - ``func``
     - Both are static in functional use.
   * - ``test_mode`` = 1
     - ``shift``
     - Held for the whole test. ``scan_en`` stays free so that shift and capture are both timed.
   * - ``set_max_delay 6.0 -ignore_clock_latency`` from ``rst_n`` and ``cfg_rst_n``
     - both
     - The pins are asynchronous and assert the reset synchronizers directly. The bound of half a word clock keeps them within reach of all three synchronizers.
   * - ``set_false_path -hold`` from ``rst_n`` and ``cfg_rst_n``
     - both
     - The second synchronizer stage absorbs a release near the clock edge, so removal is not checked from the pins.

The AXI4-Lite ready and valid outputs are gated by the synchronized configuration reset with no register between.
The timer does not propagate through asynchronous clear arcs, so the assertion path is bounded in two parts: the pin to ``u_cfg_reset`` by the 6 ns bound, and the synchronizer output to the pins as a ``cfg_clk`` path against the AXI output budget (11.39 ns).
A ``set_max_delay`` from ``cfg_rst_n`` to the AXI outputs would match no timed path.

Reset crossings
===============

Both reset pins are listed as synchronizer crossings in functional mode.
In ``shift``, ``test_mode`` holds every synchronized reset inactive and the pins reach only the synchronizer flops, so a separate entry covers that mode.
The scan ports stand in the RTL and are rewired when the flow stitches the chains, with ``scan_en`` held at 0 for the functional comparisons.
