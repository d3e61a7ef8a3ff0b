============================
Waiuku-JIG integration notes
============================

``jig_top`` is handed over as a hard block of 2,210.76 x 1,381.76 um in sky130hd, built flat with its six SRAMs inside.
Every signal pin is on met3 at the west or east edge, and the supply pins are met5 straps that run across the block.
The delay-line drivers abut the east edge, and the clock, resets, AXI4-Lite port, sequencer inputs and test pins enter at the west edge.
Port behaviour and the register map are given in the interface notes, and the port budgets are derived in the timing constraints.
Release 1.2 replaces release 1.1 (commit 95034d2) with a base that carries a pool of spare cells for the next stepping, which moves the ``cfg_clk`` latency that the chip level is timed against (see Clocks).
Its databases come from the release run of ``make signoff`` at b6bd0ca (``runs/release_1_2.rst``), which adds a trim of the word clock tree to the first release 1.2 run at 18b027a.
Release 1.1 replaced release 1.0 (commit e66d24a) with a new clock tree and the clocks of the unused SRAM ports tied off.
Figures marked release 1.1 are from the base of the run at bddd7fd (``runs/clock_tree_1_1.rst``, run 4), and the rest from release 1.0's base4, where the pins and outline are the same and the figure was not measured again.

Outline and pins
================

The outline was fixed at RTL freeze (commit 54e1646).
ECO A and ECO B keep it, together with the pins and their order, and the sign-off of each ECO database checks this against base4.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (LEF ``SIZE``, origin at the lower left)
     - 2,210.76 x 1,381.76 um (3.0547 mm2)
   * - Core
     - (8.74, 5.44) to (2,202.02, 1,376.32) um
   * - Signal pins
     - 1.0 x 0.3 um on met3, at x = 0 to 1.0 um (west) and 2,209.76 to 2,210.76 um (east)
   * - Supply pins
     - 25 ``VDD`` and 25 ``VSS`` straps on met5, 1.6 um wide, from x = 8.74 to 2,202.02 um

Pin centres in base4, from south to north:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Centre y (um)
   * - ``scan_out[0]``, ``scan_in[0]``
     - west
     - 90.78, 93.50
   * - ``scan_out[1]``, ``scan_in[1]``
     - west
     - 262.14, 265.54
   * - ``scan_out[2]``, ``scan_in[2]``
     - west
     - 434.18, 436.90
   * - ``scan_out[3]``, ``scan_in[3]``
     - west
     - 524.62, 527.34
   * - read channel, ``axi_rvalid`` up to ``axi_araddr[0]`` (``axi_r*`` then ``axi_ar*``)
     - west
     - 532.78 to 676.94
   * - ``scan_en``, ``test_mode``, ``cfg_rst_n``, ``rst_n``
     - west
     - 679.66, 682.38, 685.10, 687.82
   * - ``clk``
     - west
     - 690.54
   * - ``cfg_clk_o``, ``seq_frame``, ``seq_restart[0]``, ``seq_restart[1]``
     - west
     - 693.26, 696.66, 699.38, 702.10
   * - write channels, ``axi_awaddr[0]`` up to ``axi_bvalid`` (``axi_aw*``, ``axi_w*``, ``axi_b*``)
     - west
     - 704.82 to 865.30
   * - ``scan_out[4]``, ``scan_in[4]``
     - west
     - 870.74, 873.46
   * - ``scan_out[5]``, ``scan_in[5]``
     - west
     - 947.58, 950.30
   * - ``scan_out[6]``, ``scan_in[6]``
     - west
     - 1,119.62, 1,122.34
   * - ``scan_out[7]``, ``scan_in[7]``
     - west
     - 1,290.30, 1,293.02
   * - ``dl_ch1_data[31]`` up to ``dl_ch1_data[16]``
     - east
     - 15.30 to 327.42
   * - ``dl_ch1_valid``
     - east
     - 347.82
   * - ``dl_ch1_data[15]`` up to ``dl_ch1_data[0]``
     - east
     - 368.90 to 681.02
   * - ``dl_ch0_data[0]`` up to ``dl_ch0_data[15]``
     - east
     - 700.74 to 1,012.86
   * - ``dl_ch0_valid``
     - east
     - 1,033.26
   * - ``dl_ch0_data[16]`` up to ``dl_ch0_data[31]``
     - east
     - 1,054.34 to 1,366.46

West pins inside a group are 2.72 um apart, and the east pins 20.8 um apart.
The LEF gives every bit.

Delay-line drivers
==================

The 66 outputs ``dl_ch0_data[31:0]``, ``dl_ch0_valid``, ``dl_ch1_data[31:0]`` and ``dl_ch1_valid`` face the delay-line drivers across the east edge.
Each channel gives its two codes in every word clock, code 0 in bits 15:0 and code 1 in bits 31:16, and the data are zero while the valid is low.
Each pin is driven by a port buffer of its own.
In base4 the 64 data pins have a clkdlybuf4s15_1 there, 60 of them in the east band, and the two valid pins a buf_4 and a buf_2 standing over 500 um inside the block.

* The budget is an output delay of 4.849 ns (40% of the word clock, rounded up) and a minimum of 0, so the drivers may ask for up to 4.849 ns of setup and no hold.
* It counts from the mean clock arrival at the block's word clock registers, 3.243 ns after the ``clk`` pin at ss.
  The Liberty models carry that latency in their arcs from ``clk``.
* Each pin was timed with 10 fF, which must cover the driver's input and the abutment wire.
  A larger load needs the timing repeated with the hand-off views.

Clocks
======

``clk`` is the only clock input, 82.5 MHz (12.121 ns) in functional use and 25 MHz (40 ns) in scan.
The block divides it by two into ``cfg_clk`` (24.242 ns), which rises on every second ``clk`` edge, and forwards it at ``cfg_clk_o`` through a clkbuf_4 at the west edge.
The external AXI4-Lite master must run on ``cfg_clk_o``, because the AXI4-Lite budgets count from that pin.
``cfg_clk_o`` is stopped low while both resets are asserted, and in ``test_mode`` it carries ``clk`` itself.

Timing was closed with 0.364 ns of setup and 0.05 ns of hold uncertainty on ``clk`` (0.727 ns of setup on ``cfg_clk`` and ``cfg_clk_o``).
The jitter of the clock delivered to the pin must fit in them.
Every input was timed as driven by a ``sky130_fd_sc_hd__buf_4``, and every west output with 20 fF.

Clock arrival after the ``clk`` pin edge, functional mode, without derates (release 1.2 base and the base of bddd7fd for release 1.1, ``make clock-check`` on sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.2, ss (ns)
     - Release 1.2, ff (ns)
     - Release 1.1, ss (ns)
     - Release 1.1, ff (ns)
   * - word clock registers, mean (skew)
     - 3.009 (0.229)
     - 1.106 (0.094)
     - 3.024 (0.238)
     - 1.103 (0.096)
   * - configuration registers, mean (skew)
     - 3.154 (0.193)
     - 1.107 (0.081)
     - 2.964 (0.163)
     - 1.044 (0.071)
   * - divide-by-two register
     - 0.378
     - 0.141
     - 0.338
     - 0.125

In the shift mode ``test_mode`` bypasses the divider, so the configuration registers take ``clk`` through the test clock mux and the two-level ``cfg_clk`` tree alone.
They then arrive 0.611 ns before the word clock registers' mean at ss in release 1.2 and 0.405 ns before it in release 1.1 (rebuild of bddd7fd), against the 300 ps that the functional mode keeps.
Scan shift runs at 25 MHz and sign-off binds it by hold (+0.052 ns at ff in release 1.2, +0.041 ns in release 1.1), so the offset is reported and not held to 300 ps there.

Release 1.1 moved the word clock 1.11 ns earlier at ss and 0.43 ns earlier at ff than release 1.0.
Release 1.2 keeps the word clock within 0.02 ns of release 1.1, and the ``cfg_clk`` tree, now balanced with the spare pool in place, comes 0.19 ns later at ss, which moves ``cfg_clk_o`` with it.
The chip level must be timed again with the release 1.2 views before they replace release 1.1's.
The Liberty models of the hand-off views give these figures (``make views`` in the release runs):

.. list-table::
   :header-rows: 1

   * - Arc of the model
     - Release 1.2, ss (ns)
     - Release 1.1, ss (ns)
     - Release 1.2, ff (ns)
     - Release 1.1, ff (ns)
   * - ``clk`` to ``dl_*``, 10 fF (66 pins, range)
     - 4.107 to 5.078
     - 4.135 to 5.162
     - 1.488 to 1.831
     - 1.482 to 1.836
   * - ``seq_*`` setup, range
     - -0.957 to -0.724
     - -1.038 to -0.776
     - -0.427 to -0.384
     - -0.448 to -0.397
   * - ``seq_*`` hold, range
     - 0.944 to 1.037
     - 0.998 to 1.118
     - 0.424 to 0.441
     - 0.437 to 0.463
   * - ``cfg_clk_o`` rise, 20 fF
     - 3.448
     - 3.244
     - 1.221
     - 1.152
   * - ``clk`` insertion in the model (rise, max)
     - 2.968
     - 2.999
     - 1.100
     - 1.110

The models carry no arcs for the AXI4-Lite ports, because those are timed against ``cfg_clk_o``, which the block generates on its test clock mux; their budgets below hold as they are.
The release 1.2 figures come from the views of the release run's base, and the release 1.1 figures from the views of the bddd7fd base.

``cfg_clk_o`` is taken from the leaf of the AXI4-Lite register nearest the forwarding buffer, and reached the pin 0.34 ns after the configuration registers' mean at ss in base4.
A late forwarded clock costs the AXI4-Lite inputs that time and gives it to the outputs, so the inputs are the tighter side.

AXI4-Lite budgets against ``cfg_clk_o``, each half the ``cfg_clk`` period:

* The master's outputs must be valid at the block pins 12.121 ns after the ``cfg_clk_o`` edge that launched them, and may change right after the next edge.
* The block's outputs are valid 12.121 ns before the next ``cfg_clk_o`` edge and do not change before that edge.

Port slack in the functional mode (release 1.0, base4, sign-off timing), kept for reference; releases 1.1 and 1.2 pass the same budgets in sign-off:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup slack at ss
     - Hold slack at ff
   * - ``dl_*`` outputs
     - 4.849 ns output delay, 10 fF
     - +3.882 ns (``dl_ch1_valid``)
     - +0.378 ns (``dl_ch0_valid``)
   * - ``seq_*`` inputs
     - 5.5 ns input delay
     - +3.685 ns (``seq_restart[1]``)
     - +0.308 ns (``seq_frame``)
   * - ``axi_*`` inputs
     - 12.121 ns input delay from ``cfg_clk_o``
     - +0.771 ns (``axi_araddr[3]`` to ``axi_rdata[1]``)
     - +0.286 ns (``axi_wdata[7]``)
   * - ``axi_*`` outputs
     - 12.121 ns output delay from ``cfg_clk_o``
     - +8.270 ns (``axi_bvalid``)
     - +0.155 ns (``axi_rdata[18]``)

Resets
======

Both reset pins are active low and asynchronous.
Each asserts its domain at once and is released through a two-stage synchronizer on its own clock, so a release may come at any time relative to ``clk``.
``clk`` must run while they are low, because the minimum lengths below are counted in clock edges.

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
     - Minimum low time
   * - ``rst_n``
     - word domain (datapath, channel control, sequencer registers)
     - 24.242 ns (2 word clocks)
   * - ``cfg_rst_n``
     - configuration registers and the AXI4-Lite slave, and the AXI4-Lite reset of the master too
     - 48.485 ns (2 ``cfg_clk`` periods)
   * - both
     - the divide-by-two register as well
     - 48.485 ns each, overlapping by at least 24.242 ns

At power-up we assert both together.
Counting as edge 1 the first ``clk`` rising edge at which both pins are high, the word domain leaves reset after edge 2, ``cfg_clk_o`` first rises on edge 3, the configuration domain leaves reset after edge 5, and the first AXI4-Lite handshake can complete at edge 7.
A reset of one domain alone never moves the ``cfg_clk`` phase.

* The master must drive its VALID outputs low while ``cfg_rst_n`` is low without waiting for a clock edge, because ``cfg_clk_o`` is stopped while both resets are asserted.
* A master whose reset needs ACLK edges needs ``cfg_rst_n`` low until the second ``cfg_clk_o`` rising edge after the combined reset, so ``rst_n`` is released first and ``cfg_rst_n`` after those two edges.
* While ``cfg_rst_n`` is low every AXI4-Lite ready and valid output is low, and a transfer caught by the reset is dropped.
* ``test_mode`` holds both synchronized resets inactive, and the tester holds both pins high during scan.

Test
====

``test_mode`` and ``scan_en`` are static in functional use and must be tied to 0 there.

* ``test_mode`` at 1 is held for the whole scan test. It puts ``clk`` on the ``cfg_clk`` tree, so shift runs on one clock with no lockup latches.
* ``scan_en`` selects shift (1) or capture (0). It is also the test enable of the four clock gates.
* Shift and capture run at 40 ns, and the tester drives and strobes every data pin 6 ns from the clock edge.

The flow stitches 1,728 scan flops into 8 chains after global placement, each a stripe of the core from south to north that starts and ends at the west edge.
The lengths below are read from the chain files written by the flow's scan stitch in base4, and by the ECO stage in eco_a and eco_ab.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` y (um)
     - ``scan_out`` y (um)
     - Flops, base4
     - Flops, eco_a
     - Flops, eco_ab
   * - 0
     - 93.50
     - 90.78
     - 216
     - 216
     - 217
   * - 1
     - 265.54
     - 262.14
     - 216
     - 216
     - 216
   * - 2
     - 436.90
     - 434.18
     - 216
     - 217
     - 217
   * - 3
     - 527.34
     - 524.62
     - 216
     - 216
     - 216
   * - 4
     - 873.46
     - 870.74
     - 216
     - 216
     - 216
   * - 5
     - 950.30
     - 947.58
     - 216
     - 217
     - 217
   * - 6
     - 1,122.34
     - 1,119.62
     - 216
     - 216
     - 216
   * - 7
     - 1,293.02
     - 1,290.30
     - 216
     - 216
     - 217

The shift simulation (``make scan-sim``) passes on the final netlists of base4 and of both ECOs.
No ATPG patterns or fault coverage exist for the block.
The SRAMs are not on the chains and have no built-in test, and their tables can be written over AXI4-Lite but not read back.

Power
=====

The block is fed only through its met5 straps.
Inside, met4 straps at a 55.2 um pitch and the met1 rails of the rows hang from them, and every met5 strap that crosses an SRAM joins its ring.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Lowest centre y (um)
     - Highest centre y (um)
     - Pitch (um)
   * - ``VSS``
     - 25
     - 32.64
     - 1,338.24
     - 54.4
   * - ``VDD``
     - 25
     - 59.84
     - 1,365.44
     - 54.4

The specification allows a static drop of 3% of the supply on each rail (54 mV at 1.8 V), with each SRAM at 5 mW.
The block's own share, from sign-off's static analysis of base4 with ideal supplies on its straps and the instance power of the workload, is 1.18 mV (0.066%) on either rail, at ``u_channel0/u_sine_a/u_macro`` on ``VDD`` and ``u_channel0/u_linearizer/u_low/u_macro`` on ``VSS``.
That leaves 52.8 mV (2.93%) on each rail for the top-level grid up to the straps.
The workload draws 59.0 mW at tt (base4, sign-off), about 33 mA.
The block holds no decap cells.

Keep-outs
=========

Inside the block signals are routed on met1 to met4 and clocks on met3 and met4, and met5 carries only the supply straps (sign-off found no net above met4 in base4).
The LEF abstract obstructs li1 to met5 and both wells over the full width from y = 5.20 to 1,376.56 um, which leaves only the 5.2 um strips along the north and south edges free.

* The top level must route nothing over the block, on any layer.
* Top-level power on met5 can join the block only along its straps.
  The obstruction also covers the 8.74 um between each strap end and the die edge, where the layout has no met5, so a top-level strap that runs onto a block strap from the side overlaps the obstruction.
  No top-level connection has been tried.
* The SRAM halos (20 um, no rows) and the soft blockages between the linearizers lie inside the core and ask nothing of the top level.
* The die margins (8.74 um at the sides, 5.44 um at the top and bottom) hold no cells.

Hand-off views
==============

``make views`` writes the views of a final database to ``build/views/handoff``.
For base4 it is run as ``make views VIEWS_FINAL=build/base4/repair/results/6_final``, and ``make signoff`` also writes the ECO databases' views to ``build/views/handoff_eco_a`` and ``build/views/handoff_eco_ab``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``jig_top.gds``
     - layout, with the kit's cell GDS and the SRAM GDS
   * - ``jig_top.lef``
     - abstract, every occupied layer obstructed
   * - ``jig_top.v``, ``jig_top.pg.v``
     - netlist, without and with supply connections
   * - ``jig_top_slow.lib``, ``jig_top_typical.lib``, ``jig_top_fast.lib``
     - timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``jig_top_slow.spef``, ``jig_top_typical.spef``, ``jig_top_fast.spef``
     - parasitics from the kit's max, nominal and min extraction rules
   * - ``jig_func.sdc``, ``jig_shift.sdc``
     - constraints of each mode, as the timer resolves them on the layout

* The timing models are written from the functional constraints with the port driver cells left out. There is no model of the shift mode.
* The SRAMs have a typical-only model (TT, 1.8 V, 25 C), which is derated by 10% at every corner, so every SRAM path in the ss, tt and ff models is an estimate. Each model says so in its header.
* Each SDC is written by the timer after it has read the project constraints with the clock tree built, so the port budgets name the register pins they count from. It sources no file and holds no absolute path.
* ``make views`` reads every corner back in each mode, and fails on a net left out of the SPEF or an SDC that does not read cleanly.

``make signoff`` wrote and read back the view sets of all three databases of the release 1.2 run (``build/views/handoff``, ``handoff_eco_a`` and ``handoff_eco_ab``).

Engineering changes and software
================================

ECO A and ECO B are specified in the block specification, section "Engineering change orders".
Neither changes a pin, a port budget or the ``ID`` register.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bit 2 on the base
     - Bit 2 with ECO A
   * - ``CTRL`` of channel 0
     - 0x0100
     - reserved, reads 0, writes ignored
     - ``DITHER``, RW, reset 0
   * - ``CTRL`` of channel 1
     - 0x0200
     - reserved, reads 0, writes ignored
     - ``DITHER``, RW, reset 0

* With ``DITHER`` set, bit 0 of the channel's noise state word ``w``, as the state register holds it at the E5 edge, is added to the sum ahead of the modulator.
  The bit follows the seed registers and does not depend on ``NOISE_EN``, because the noise generator runs either way.
* Since ``ID`` is unchanged, software can tell a part with ECO A by writing ``DITHER`` and reading it back.
* ECO B adds no software register (it adds the internal one-bit ``round_up`` register to each biquad).
  While ``NOISE_EN`` is set the biquad output enters the sum rounded to the nearest integer, ties to even, in place of truncated, and the filter state is still truncated.
  Codes can then differ from the base whenever noise is enabled, so expected vectors must come from the reference model with ECO B applied.

Both ECO databases of release 1.2 are signed off (``SIGNOFF PASS`` in the release run and in ``signoff run --release``), and what they leave open is among the limits below.

Spare cells for the next stepping
---------------------------------

From release 1.2 the base carries a pool of spare cells for a metal-only change after tapeout (``doc/floorplan.rst``, Spare cells; ``doc/eco.rst``, Metal-only changes).
The release 1.2 base holds 4,511 spares and 204 tie cells: 513 inv_1, 428 nand2_1, 420 nor2_1, 376 xor2_1, 198 xnor2_1, 190 and2_1, 170 and3_1, 85 each of and4_1 and and4_2, 87 to 113 each of nand3_1, nand4_1, nor3_1, nor4_1, o22ai_1, o2111ai_1, o31ai_1, a21oi_1, o21ai_0, o2bb2ai_1, a311oi_1, inv_4, buf_2, buf_6, mux2_1, or2_1 and dlygate4sd3_1, 210 diode_2 and 109 sdfxtp_1, four of them clocked.
``checks/spares/spare_pool.py`` lists them by cell and by the unit of the nearest placed cell; on the release 1.2 base the free spares lie beside the biquads (1,514), tones (791), noise generators (588), linearizers (399), configuration registers (253), channel control and E5 sums (173), modulators (63) and AXI4-Lite slave (15), and 715 in the empty bands.
Only the four clocked spares (``spare_ck_ch0_*``, ``spare_ck_ch1_*``, beside the biquad output registers) can become registers without a change to the clock tree; another spare flop joined to a leaf by metal makes that leaf 14 to 46 ps later at ss, with no clock cell to recover it.
ECO A and the handed-over ECO B are ordinary changes and take no spare, so the whole pool is left in all three databases.
The metal-only ECO B took 270 spares in its third attempt and did not route clean, so it is not handed over (``runs/release_1_2.rst``).

Known limits
============

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``cfg_clk`` registers in ``shift``
     - 0.611 ns before the word clock registers' mean at ss, where ``test_mode`` bypasses the divider; the 300 ps is held in ``func`` only, and shift hold (+0.052 ns at ff) binds
     - release 1.2 base, ``make clock-check``
   * - SRAM timing
     - typical-only model derated by 10% at every corner, so every SRAM path is an estimate
     - release 1.2 base, sign-off
   * - SRAM address and mask pins
     - held to the 1.5 ns design slew limit in place of the SRAMs' own 0.04 ns, worst ``u_channel0/u_linearizer/u_high/u_macro/addr1[3]`` 1.415 ns at ss
     - release 1.2 base, sign-off
   * - Power and IR drop
     - 56.77 mW at tt on the workload and 0.066% (1.18 mV) of drop are estimates, with each SRAM taken at 5 mW, activity from a run without cell delays (no glitch power) and a static drop with ideal supplies
     - release 1.2 base, sign-off
   * - DRC and LVS
     - density not checked, the SRAMs checked as black boxes
     - release 1.2 base, sign-off
   * - Proof against the RTL
     - every output, register, clock, reset and macro input proved, with ``scan_en`` = 0 only; the scan outputs are not compared
     - release 1.2 base, sign-off
   * - Scan test
     - no ATPG patterns or fault coverage, no SRAM test
     - not run
   * - Clock network power
     - 4.78 mW at tt on the workload on the base and both ECOs, over the plan's 4.6 mW; the tree stage split 22 ``cfg_clk`` leaves a second time on stale slews (44 clkbuf_8, 0.20 mW), and the post-route balance has 21 more pads than in release 1.1 (0.08 mW). A run with the stale read fixed gave 4.58 mW on its base, which failed sign-off on slew and the clock check on skew, so it is not handed over
     - release 1.2 run; ``make clock-power`` on the rebuilt base (``runs/clock_power_1_2.rst``)
   * - Metal-only ECO B
     - not routed clean after three attempts; ECO B is handed over as an ordinary change, and the spare pool is left whole
     - release 1.2 run, ``make eco-ab-metal``
