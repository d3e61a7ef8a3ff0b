======================================
Clock tree: sinks, balance and corners
======================================

The committed tree stage left setup at -0.370 ns (ss), hold at -1.607 ns (ff), an SRAM clock pin 0.96 ns from the word clock mean and 0.747 ns of slew on the sine SRAMs' clk1.
Each corner is now timed in a session of its own, as sign-off reads it (``STA_CORNER`` in ``flow/load.tcl``).
On the committed database that alone changes the picture:

.. code-block:: text

   two corners:  hold  fast WNS -1.607 ns, 169 failing endpoints (axi_wready)
   fast alone:   hold  fast WNS +0.120 ns
   cfg_clk mean: 3.138 ns at ss and 2.139 ns at ff with both loaded, 3.793 and 1.415 alone

With both corners loaded, cfg_clk takes the fast corner's latency up to the mux for its early arrival and the slow one's for its late arrival, at both corners (about 1.4 ns apart).
Every check that cfg_clk or cfg_clk_o captures then reads pessimistic: setup at ss by the early side, hold at ff by the late side.
The functional hold pass had buffered 1,447 such endpoints, and could not meet axi_wready at all.

Causes found in the tree itself (ss):

* The builder put the twelve SRAM clock pins, the four clock gates and the mux's test input on a macro tree and balanced it against the registers with chains of delay buffers: six ahead of the ungated registers, up to eleven ahead of an SRAM, 66 in the finished tree, beside 157 dummy loads. The ungated registers ran at 3.9 to 4.1 ns against 3.1 to 3.5 ns under the gates.
* Registers that fit no cluster hang on the net above the leaves and are clocked one stage early (u_regs/phase_inc[12] at 3.36 ns against a cfg_clk mean of 3.79 ns).
* The tone gates' subtrees are one stage shorter than the channel gates'.
* The placer left the divider beside the clk pin, 420 um from the mux: 0.08 pF on its Q, 1.1 ns of clock-to-Q, cfg_clk 0.3 ns behind the word clock. That offset is what the biquad's coefficient paths (cfg_clk to clk) missed by.

Changes (``flow/cts.tcl``, new ``flow/cts_hold.tcl`` and ``flow/cts_setup.tcl``, ``flow/cts_shift.tcl``, ``flow/load.tcl``, ``flow/report_stage.tcl``, ``flow.mk``):

* The SRAM clock pins, the divider, the mux's test input and the forwarding buffer are disconnected before the build. The builder then makes no macro tree for them and no delay chain.
* Each SRAM clock pin gets a clkbuf_8 beside it, fed from the net that feeds the nearest ungated leaf; a pin over 300 um from that leaf is fed one level higher through a clkbuf_16 halfway. After the balance, a pin more than 0.15 ns ahead of the register mean gets clkbuf_16 stages (0.27 ns each at ss).
* Registers on trunk nets get a leaf buffer of their own.
* Branch balance by measurement: the ungated branch loses its delay buffer when it is late, and an early gated branch gets clkbuf_16 stages after its gate.
* The divider moves beside the mux, and its other loads are driven through a buf_2.
* Repair in one corner a session: setup at ss (cts.tcl), hold at ff in func (cts_hold.tcl) and in shift (cts_shift.tcl), then setup at ss again without buffer removal, which keeps the hold buffers (cts_setup.tcl). The report runs three sessions: func at ss, func at ff, shift at ff.

Results at the clock tree stage, placement parasitics, each corner alone, func with scan_en at 0 as sign-off holds it (the flow's own view with scan_en free is given where it differs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed
     - Reworked
   * - Setup WNS ss, func (ns)
     - -0.325, 6 endpoints (flow view -0.370, 55)
     - +0.003, 0
   * - Hold WNS ff, func (ns)
     - +0.120 (-1.607 with both corners loaded)
     - +0.123
   * - Hold WNS ss, func (ns)
     - +0.498
     - +0.469
   * - Hold WNS ff, shift (ns)
     - +0.082
     - +0.050
   * - Hold WNS ss, shift (ns)
     - +0.498
     - +0.272
   * - Word clock register skew ss / ff, without the divider (ns)
     - 0.971 / 0.370
     - 0.446 / 0.207
   * - cfg_clk register skew ss / ff (ns)
     - 0.629 / 0.246
     - 0.147 / 0.066
   * - Mean insertion clk / cfg_clk at ss (ns)
     - 3.563 / 3.793
     - 2.952 / 2.914
   * - Largest SRAM clock pin offset from the word clock mean, ss / ff (ns)
     - 0.960 / 0.361
     - -0.208 / -0.062
   * - Worst clock-path slew ss / ff (ns)
     - 0.747 / 0.412
     - 0.444 / 0.234
   * - Hold buffers, func / shift pass
     - not counted by the log (area +0.9%) / 93
     - 51 / 260
   * - ECO reserve, E5 sum / biquad output (ns)
     - 6.275 / 1.029
     - 6.761 / 1.084
   * - Design area (um2)
     - 1,534,044
     - 1,521,263

The stage ran in 66 s at 4 threads (tree and setup 38 s, hold in func 10 s, hold in shift 10 s, setup again 8 s), and the three report sessions in 23 s.
The same database came out byte for byte from a second run of the recipe.

Still open: the word clock's skew at ss is 0.446 ns, against 0.25.
The gated branches lie within 2.84 and 3.05 ns; the spread is the 91 ungated registers, an eight-leaf tree across the whole die, whose leaves reach them from 2.60 to 3.03 ns, with the SRAM feed buffers loading some of its upper nets.

Global-route probe
==================

``flow/global_route.tcl`` unchanged on the reworked tree, then each corner timed alone with global-routing parasitics (after the script's own repair), against the committed flow's 5_1_grt.odb read the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed
     - Reworked
   * - Setup WNS ss, func (ns)
     - -1.641, 168 endpoints
     - -0.149, 29 endpoints
   * - Hold WNS ff, func (ns)
     - +0.083
     - +0.127
   * - Hold WNS ff / ss, shift (ns)
     - not read
     - +0.074 / +0.452
   * - Word clock skew ss / ff, without the divider (ns)
     - 1.094 / 0.440
     - 0.456 / 0.208
   * - cfg_clk skew ss / ff (ns)
     - 0.616 / 0.237
     - 0.113 / 0.058
   * - SRAM pin offset ss (ns), worst clock slew ss (ns)
     - 0.919, 0.769
     - -0.239, 0.418
   * - Wirelength (um)
     - 2,420,437
     - 2,368,155

The worst setup endpoints after global route are an SRAM address pin (u_channel1/u_sine_a addr0[7], -0.149 ns) and the biquad's coefficient paths (-0.137 ns).
``flow/global_route.tcl`` still repairs with both corners loaded: its hold pass chased axi_wready at -0.980 ns, which is the mixed-corner artefact, as the committed tree stage did.
The probe took 997 s at 4 threads, most of it in 18 extra iterations against overflow and in setup repair.
