=====================
Waiuku-JIG floorplan
=====================

The block is a 1.6:1 rectangle with the two channels stacked north and south of a centre band.
Each channel's three SRAMs stand in one row, sine table first at the west end, then the low and high byte linearizers.
The configuration logic and every west pin sit in a band at the west end, and the ``dl_`` outputs leave through a narrow band at the east end.
The outline was fixed by the synthesis of the frozen RTL (commit 54e1646, ``NTONES`` = 1).
``flow/floorplan.tcl`` still computes it on every run, and a run that gives another die fails sign-off's die area goal.
Band, macro, pin and grid coordinates below are those of base4, the repaired base database that the ECOs start from.

Outline
=======

The core is sized for 48% utilization of the synthesized standard cells plus the macros, at 1.6:1.
The die adds two rows (5.44 um) at the top and bottom and 1.6 times that at the sides (8.74 um), so the die keeps the same ratio.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized standard cells
     - 47,764 cells, 249,399 um2
   * - Macros
     - 2 x 32x256 (190,713 um2 each), 4 x 8x1024 (203,273 um2 each), 1,194,518 um2 in all
   * - Core target, (cells + macros) / 0.48
     - 3,008,160 um2
   * - Core
     - 2,193.28 x 1,370.88 um (3.0067 mm2, rows rounded to 2.72 um), 48.0% starting utilization
   * - Die
     - 2,210.76 x 1,381.76 um (3.0547 mm2), 1.600:1

The macros take 40% of the core and their 20 um halos another 7%, so the synthesized cells fill about a sixth of what is left.
Taps add 21,110 cells (26,413 um2).
In base4 the 53,404 placed cells (307,909 um2), the taps and the macros fill 50.8% of the core (sign-off).

Bands
=====

The free width beside a row of macros is shared in the ratio 300 : 480 : 75 : 95 among the west band, the middle column, the channel between the linearizers and the east band.
The free height beside the two rows is shared 138.5 : 296 : 138.5 among the south band, the centre band and the north band.
In the frozen outline the free width is 802.9 um, which gives 253.6, 405.7, 63.4 and 80.3 um, and the free height is 478.0 um, which gives 115.5, 246.9 and 115.5 um.
The macro edges then move by the met4 track offset and the snap of their top edges (see Macros), so the bands of base4 differ from these by up to 3.5 um.

.. list-table::
   :header-rows: 1

   * - Band
     - Extent in base4 (die coordinates, um)
     - Contents after placement
   * - West band
     - x 8.74 to 261.87
     - AXI4-Lite slave, part of the configuration registers, most of both noise generators, tone 0 phase and fold logic with its E2 sine and slope registers, input buffers, reset synchronizers, sequencer inputs, the clock port buffer, the divider's clock mux and the forwarding buffer
   * - Centre band
     - y 566.60 to 817.04 (817.70 under the channel 0 sine table)
     - most of the configuration registers, the rest of the noise generators, the divider and the test clock mux between the sine tables, then the rest of the configuration registers and about half of each biquad up to x = 1,415, and the code 0 output registers at the linearizer read pins
   * - Middle column
     - x 741.65 to 1,146.95, in each macro row's height
     - the other half of each biquad, tone 0 interpolation and amplitude, the modulator and channel control with the E5 sum at the low byte linearizer's west (port 0) pins
   * - Channel between the linearizers
     - x 1,602.25 to 1,664.91 (62.7 um, 22.7 um of rows between the halos)
     - pin drivers only, soft blockages elsewhere
   * - North band
     - y 1,263.50 to 1,376.32 (from 1,215.20 over the sine table)
     - channel 0 code 1 output registers
   * - South band
     - y 5.44 to 120.14 (to 169.10 under the sine table)
     - the same for channel 1
   * - East band
     - x 2,120.21 to 2,202.02 (61.8 um of rows outside the halo)
     - output buffers and the 66 ``dl_`` pins

The contents were counted from the final base4 database by hierarchy.
The biquads are the largest units (about 10,000 cells a channel) and straddle the middle column and the centre band, with channel 0 leaning into the centre band (5,659 cells there against 4,722 in the column) and channel 1 into the column (5,464 against 4,360).
With ``NTONES`` = 1 port 1 of each sine table is unused, so the outer bands over the sine tables hold almost nothing.
East of about x = 1,420 the centre band, and the north and south bands over the linearizers, hold only the E8 registers, the ``dl_`` buffers and repair buffers.
That space is the price of the 48% rule with six large macros, and it leaves room for the clock tree, hold buffers and the ECOs.

Global placement is timing and routability driven at a target density of 0.5, and sees the global router's layer adjustments.
The band between the two sine tables carries all west-to-east traffic on met1 and met3, and the placer inflates the cells there so that fewer nets are detoured round the tables.

Placement picture
-----------------

``make place-image`` draws ``place.png`` in the flow folder from the placed database, one colour a unit:

.. list-table::
   :header-rows: 1

   * - Colour
     - Unit
   * - grey blocks
     - SRAMs
   * - blue
     - AXI4-Lite slave and configuration registers
   * - dark orange, light orange, brown
     - tone 0, tone 1, tone 2 (tones 1 and 2 only with ``NTONES`` of 2 or 3)
   * - green
     - noise
   * - red
     - biquad
   * - purple
     - modulator
   * - yellow green
     - channel control and E5 sum
   * - cyan
     - linearizer output registers
   * - light grey
     - port, repair and tie cells
   * - magenta outlines
     - soft blockages

The final base is drawn the same way by ``make units-image`` (``flow/image_data.py`` and ``flow/unit_image.py``), with its legend and the count of cells per unit, and its clock tree by ``make clock-image``, each cell at its level below the ``clk`` pin.
Both pictures of the bddd7fd base:

.. image:: images/jig_units.png
   :width: 900

.. image:: images/jig_clock_tree.png
   :width: 900

Macros
======

Macros are found by master name and hierarchy (``u_channelN/u_sine_*``, ``u_channelN/u_linearizer/u_low`` and ``u_high``), not by a list.
Channel 0 stands in R0 with its inner (south) edges on the centre band, and channel 1 is its mirror (MX) with its inner (north) edges on the centre band.
The top edge of every macro is snapped to 0.8 um above a multiple of 6.9 um, which routes cleanly over the pin fields.
In x each macro takes the offset on the 0.92 um met4 track grid that lines up the most met4 pins with a track.
The kit's pins sit on a 0.68 um grid, so only part of them can be on track (26 of 108 on the sine table, 9 of 31 on a linearizer).
A macro nearer than 34 um to a core edge (20 um halo plus the 14 um shortest row that gets a tap) would be pushed flush to that edge; none is.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left, upper right (um)
   * - ``u_channel0/u_sine_a/u_macro``
     - 32x256
     - R0
     - (261.87, 817.70), (741.65, 1,215.20)
   * - ``u_channel0/u_linearizer/u_low/u_macro``
     - 8x1024
     - R0
     - (1,146.95, 817.04), (1,602.25, 1,263.50)
   * - ``u_channel0/u_linearizer/u_high/u_macro``
     - 8x1024
     - R0
     - (1,664.91, 817.04), (2,120.21, 1,263.50)
   * - ``u_channel1/u_sine_a/u_macro``
     - 32x256
     - MX
     - (261.87, 169.10), (741.65, 566.60)
   * - ``u_channel1/u_linearizer/u_low/u_macro``
     - 8x1024
     - MX
     - (1,146.95, 120.14), (1,602.25, 566.60)
   * - ``u_channel1/u_linearizer/u_high/u_macro``
     - 8x1024
     - MX
     - (1,664.91, 120.14), (2,120.21, 566.60)

SRAM pins
---------

The table is taken from the kit's LEF.
Sides are those of the LEF (R0); under MX north and south swap, and the met3 pins on the west and east sides move to the mirrored height.

.. list-table:: sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.50 um
   :header-rows: 1

   * - Pins
     - Side (R0)
     - Layer
     - Faces, channel 0 (R0)
     - Faces, channel 1 (MX)
   * - ``clk0``, ``addr0[0]``, ``wmask0[3:0]``, ``din0[31:0]``, ``dout0[31:0]``
     - south, x 29 to 335
     - met4
     - centre band
     - centre band
   * - ``addr0[7:1]``, ``csb0``, ``web0``
     - west, y 28 to 171
     - met3
     - west band
     - west band
   * - ``clk1``, ``addr1[0]``, ``dout1[31:0]``
     - north, x 141 to 451
     - met4
     - north band
     - south band
   * - ``addr1[3:1]``, ``csb1``
     - east, y 68 to 83 and 382
     - met3
     - middle column
     - middle column
   * - ``addr1[7:4]``
     - south, x 414 to 416
     - met4
     - centre band
     - centre band
   * - ``vccd1``, ``vssd1``
     - ring, met4 sides and met3 top and bottom
     - met3, met4
     - met5 straps
     - met5 straps

.. list-table:: sky130_sram_1kbyte_1rw1r_8x1024_8, 455.30 x 446.46 um
   :header-rows: 1

   * - Pins
     - Side (R0)
     - Layer
     - Faces, channel 0 (R0)
     - Faces, channel 1 (MX)
   * - ``addr0[2:0]``, ``wmask0``, ``din0[7:0]``, ``dout0[7:0]``
     - south, x 65 to 303
     - met4
     - centre band
     - centre band
   * - ``clk0``, ``csb0``, ``web0``, ``addr0[9:3]``
     - west, y 42 to 185
     - met3
     - middle column (low), channel (high)
     - middle column (low), channel (high)
   * - ``addr1[2:0]``, ``dout1[7:0]``
     - north, x 128 to 384
     - met4
     - north band
     - south band
   * - ``clk1``, ``csb1``, ``addr1[9:3]``
     - east, y 55 to 99 and 396 to 399
     - met3
     - channel (low), east band (high)
     - channel (low), east band (high)
   * - ``vccd1``, ``vssd1``
     - ring, met4 sides and met3 top and bottom
     - met3, met4
     - met5 straps
     - met5 straps

Port 0 of every SRAM therefore faces the centre band, where the tone 0, modulator and table write logic sits, and the read data of port 1 faces the outer band of its channel.
The channel between the two linearizers carries the low byte's port 1 and the high byte's port 0 control pins.

Keep-outs
=========

* No row lies within 20 um of a macro, so neither cells nor met1 rails enter the halo.
* Soft placement blockages cover the channel between the linearizers of each row, apart from the stretches 10 um either side of the facing pin fields (the low byte's port 1 address and select pins, the high byte's port 0 control pins), where the pin drivers are placed.
  There are four such blockages in each row, all between x = 1,622.25 and 1,644.91 um.
* The linearizer output registers (E8) and their zeroing gates are moved against the read data pins that feed them after global placement and legalized there.
  A read data pin drives at most 27.6 fF.
  A fence region around them made the global placer diverge, so they are not fenced.
* The placer keeps each biquad and each modulator in one cluster around its state registers (the modulators about 75 x 145 um at the low byte linearizer's west pins in base4), so no region is set for them.
* The local density around the biquads and E5 sums must stay below 65% for the ECOs.
  ``make post-check`` on base4 found at most 49.6% (channel 0) and 55.2% (channel 1) in windows of 100 um.

Pins
====

Every signal pin is a 1.0 x 0.3 um shape on met3 at the die edge, placed by ``flow/pins.tcl`` from name patterns.
The supply pins are the met5 straps (see Power grid).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``clk``
     - west
     - mid-height (690.54 um, the met3 track nearest the core's mid-height of 690.88 um)
   * - ``cfg_clk_o``, ``seq_frame``, ``seq_restart``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - west
     - upwards from ``clk`` at a 2.72 um pitch
   * - ``rst_n``, ``cfg_rst_n``, ``test_mode``, ``scan_en``, ``axi_ar*``, ``axi_r*``
     - west
     - downwards from ``clk`` at a 2.72 um pitch
   * - ``scan_in[i]``, ``scan_out[i]``
     - west
     - level with chain i's eighth of the core height, moved just outside the AXI4-Lite group where they would land in it (chains 3 and 4)
   * - ``dl_ch0_data[31:16]``, ``dl_ch0_valid``, ``dl_ch0_data[15:0]``
     - east
     - upper half, top down, code 0 bits nearest the centre
   * - ``dl_ch1_data[31:16]``, ``dl_ch1_valid``, ``dl_ch1_data[15:0]``
     - east
     - lower half, bottom up, code 0 bits nearest the centre

In base4 the west group runs from y = 532.78 um (``axi_rvalid``) to 865.30 um (``axi_bvalid``), and the scan pins from 90.78 to 1,293.02 um.
The 66 east pins are spaced 20.8 um apart, from 15.30 um (``dl_ch1_data[31]``) to 1,366.46 um (``dl_ch0_data[31]``).

Power grid
==========

* met1 rails follow the rows and stop at the halos.
* met4 straps, 1.6 um wide at a 55.2 um pitch, run north to south and stop at the halos.
* met5 straps, 1.6 um wide at a 54.4 um pitch, run east to west across the whole core (x = 8.74 to 2,202.02 um), over the SRAMs too.
  The 25 ``VDD`` and 25 ``VSS`` straps, alternating 27.2 um apart, are the block's supply pins.
* Each SRAM's ring (``vccd1``, ``vssd1``) is joined by vias from every met5 strap that crosses its met4 sides.
* No signal is routed on met5.

The static drop must stay within 3% of the supply on each rail, with each SRAM at 5 mW.
Sign-off's static analysis of base4 on the workload's activity gives 1.18 mV (0.066%) on either rail, so the first-choice pitches are kept.
``pdngen`` leaves out a met4 to met5 via at five places on the channel 0 linearizers (PDN-0110), and sign-off's grid check still finds every pin and shape connected.

Scan
====

Every flop is swapped for its scan twin before global placement (``sdfxtp``, ``sdfrtp``, ``sedfxtp``), with ``SCE`` on ``scan_en``.
After global placement the flops are cut into eight stripes of equal count from south to north, and each stripe becomes one chain.
A chain runs east along the upper half of its stripe and back west along the lower half in 20 um columns, so both of its ends are at the west edge.
Both clocks' registers share chains, because ``test_mode`` puts ``clk`` on the ``cfg_clk`` tree.
No chain ends on the first stage of a reset synchronizer.
The chain order is written to ``scan_chains.txt`` in the flow folder for the shift simulation.
base4 has 1,728 scan flops in eight chains of 216.
The ECO stage puts each new register into the chain of the nearest chain flop, so ECO A lengthens chains 2 and 5 to 217, and ECO B chains 0 and 7 as well.

Clock tree
==========

``flow/cts.tcl`` builds both clock trees by script, from clkbuf and sdlclkp cells, with no non-default rule (one stops the later timing repair).
The word clock has one tree for every sink, so that gated and ungated registers stand at the same depth:

* Leaves are clusters of up to 16 registers of one kind within 200 um (ungated, behind a channel gate, or behind a tone gate).
  A gated cluster is driven by a clone of its gate (sdlclkp, same enable, ``scan_en`` as test enable), placed at the cluster's centre, and an ungated one by a clkbuf_8.
  Each SRAM clock pin has a clkbuf_8 of its own just outside the macro.
  The clock pin and select of an unused SRAM port are tied high and are not on the tree.
* Above the leaves, levels of clkbuf_16 split their leaves four ways by halving along the longer side twice, to bottom nodes of up to four leaves, and each buffer stands at the centre of its children.
  A clkbuf_16 beside the ``clk`` pin drives the top directly.
* A tree net whose slew at a load exceeds 0.33 ns at ss on the placement estimate (0.20 ns on a net that drives registers, for the 150 ps that sign-off allows at their clock pins at tt) gets a second driver of the same cell beside the first, which takes the loads beyond the middle of the net, in up to three rounds.
* Leaves more than 70 ps from the registers' mean are resized within their kind (clkbuf_2 to clkbuf_16, sdlclkp_1 to sdlclkp_4).
  Then, from the top down, a branch whose latest sink arrives more than 0.22 ns before the tree's latest sink gets a clkbuf_2 pad ahead of it.

``cfg_clk`` sets the insertion delay, because its path holds the divider's clock mux, the divider's clock-to-Q and the test clock mux.
That path is built for least depth: the divider's clock mux takes the ``clk`` pin's net ahead of the port buffer, the divider (an sdfxtp_4) and the test clock mux (a mux2_8) stand beside it, and the mux drives a two-level tree of clkbuf_16 over about 40 clkbuf_8 leaves of up to 20 registers.
The mux's test input takes the port buffer's output.
The divider's test input takes the net above the ungated leaf nearest to it, so that in shift the divider, a scan flop, is clocked with the registers of its chain.
``cfg_clk_o`` is taken from the leaf net of the AXI4-Lite register nearest to the forwarding buffer.
The word clock then gets clkbuf_16 stages ahead of its port buffers until the two means are within 0.15 ns.

The placement estimate makes long clock wires lighter than routed ones.
In the first routed base the word clock registers spread 0.45 ns at ss on the global route against 0.22 ns on the estimate.
The repair stage therefore balances the tree again on sign-off's SPEF (``flow/clock_balance.tcl``), after the split of any clock net that the router detoured (``flow/clock_split.tcl``).
It pads the earliest branches with clkbuf_2 (0.23 ns each at ss), planned from the top down so that no sink passes the latest one, and routes the changed nets again.

A clkbuf_2 pad is a coarse step, and the setup repair that follows sizes registers on the leaves, which moves their arrival again, while ECO A and ECO B keep the tree and can only add to the spread.
So after the setup repair, on a new sign-off extraction, ``flow/clock_trim.tcl`` sizes the pad nearest ahead of the earliest registers' leaf: a pad drives one clock gate or buffer input, so any clkbuf size keeps its slew small, and a clkbuf_1, clkbuf_4, clkbuf_8 or clkbuf_16 in place of the clkbuf_2 comes 0.013 to 0.035 ns later at ss.
Each size is timed with the new cell in place; the one kept raises the pad's registers least to within 0.215 ns of the latest one, or else most, with none of them within 0.010 ns of the latest one and no other register passing it.
It goes on from the earliest register up and stops at the first one whose leaf has no pad of its own.
It also tries the clock buffers and pads ahead of the latest register one size up, for a size that lowers the latest register without taking any register under the earliest.
The changed nets are routed again.
On the release 1.2 base it sized two pads (clkbuf_2 to clkbuf_4 ahead of ``u_channel1/g_tone[0].u_tone/mag_e3[8]``, to clkbuf_1 ahead of ``u_channel0/u_biquad/u1[9]``) and stopped at a channel 0 modulator register on a leaf without a pad; the clock check gives 0.229, 0.233 and 0.237 ns on the base, ECO A and ECO B (``runs/release_1_2.rst``).

In ``shift`` the test clock mux passes ``clk`` from the port buffer, so the configuration registers are clocked earlier by the divider's path, and ``flow/cts_shift.tcl`` repairs hold again with the shift constraints.
After the tree the SDC is read again with ``clock_tree_built`` set, so the port budgets count from the registers' mean arrival.
The ECO guard band (0.364 ns plus the reserve as setup uncertainty on the E5 sum, biquad output and biquad state registers) is applied in every repair and left out of the reports.
``flow/clock_report.tcl`` gives the insertion delay and skew of each sub-tree at ss and the clock cells that serve it, on the placement estimate after the tree stage (``clock_tree_cts.log`` in the flow folder) and on sign-off's parasitics in ``make signoff``.

Insertion delay and skew of each sub-tree at ss on the release 1.2 base, rebuilt by ``make base`` from the flow of b6bd0ca (``runs/clock_power_1_2.rst``), from ``flow/clock_report.tcl`` on sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - Sub-tree
     - Sinks
     - Clock cells
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``cfg_clk``, behind the test clock mux
     - 716
     - 125
     - 3.065
     - 3.154
     - 3.259
     - 0.193
   * - Tone gate, channel 0
     - 79
     - 21
     - 2.908
     - 2.986
     - 3.077
     - 0.169
   * - Channel gate, channel 0
     - 383
     - 82
     - 2.901
     - 3.004
     - 3.078
     - 0.176
   * - Tone gate, channel 1
     - 79
     - 21
     - 2.924
     - 2.999
     - 3.120
     - 0.196
   * - Channel gate, channel 1
     - 383
     - 96
     - 2.924
     - 3.021
     - 3.131
     - 0.207
   * - Ungated registers
     - 91
     - 83
     - 2.902
     - 3.001
     - 3.091
     - 0.190
   * - SRAM clock pins (ungated)
     - 10
     - 
     - 2.859
     - 2.961
     - 3.073
     - 0.214
   * - Shared (port buffer and upper levels)
     - 
     - 65
     - 
     - 
     - 
     - 

The word clock registers spread 0.229 ns at ss (the plan's target is 250 ps), from 2.901 ns (``u_channel0/u_sdm/residual1[1]``) to 3.131 ns (``u_channel1/u_biquad/partial_p[3]``), and 0.094 ns at ff.
Their mean arrival is 3.009 ns after the ``clk`` pin at ss, and ``cfg_clk``'s is 3.154 ns, 0.146 ns later.
The divider is clocked 0.378 ns after the pin at ss, 2.63 ns ahead of the word clock mean, which the functional hold pass of the repair covers.
The worst clock-path slew on the tree is 0.419 ns at ss, under the SDC's 0.5 ns, and the register clock pins stay under 134 ps at tt.
Sign-off puts the clock network at 4.78 mW at tt on the workload, over the plan's 4.6 mW (``make clock-power`` gives it by role, ``runs/clock_power_1_2.rst``).
The ``cfg_clk`` tree takes 0.98 mW of it with 105 clkbuf_8 leaf drivers and 8 clkbuf_16, 0.20 mW more than in release 1.1, because the second round of heavy-net splits in ``flow/cts.tcl`` read slews from before the first round and split again the 22 leaves that the first round had halved.
The 36 pads of the post-route balance take 0.13 mW, against 0.05 mW for 15 in release 1.1.
The tree has 494 clock cells, among them 150 clock gates (the four of the RTL and 146 clones), 58 pads of the tree stage and 36 of the post-route balance.

Spare cells
===========

The base holds a pool of spare cells, so that a later stepping can change the logic in metal alone (``doc/eco.rst``, Metal-only changes).
Every spare is named ``spare_...``, has its inputs tied low by the tie cell of its group and leaves its output open.
Spare gates are ``dont_touch``, so that no repair sizes or removes them.
Spare flops are not, because a ``dont_touch`` flop stops the tree builder.

* Two clocked spare flops (``spare_ck_ch0_0`` and ``_1``, ``spare_ck_ch1_0`` and ``_1``, sdfxtp_1) stand beside each biquad's output register ``filter_out``, on its gated clock and scan enable with data tied low.
  They are inserted after global placement and before the scan stitch, so that the tree is built and balanced with them and the stitcher chains them.
  A flop that joined a leaf after the tree would make that leaf 14 to 46 ps later at ss, with no clock cell to recover it.
* Every other spare is inserted after placement and before the tree by ``flow/spares.tcl``, and legalized with every placed cell locked.
  The unclocked spare flops have clock, data, scan input and scan enable tied low.
  The stitcher, the floorplan check and the clock check leave a flop of the spare prefix out only when all four are tied low, and fail on any other flop without a chain or a clock (``make stitch-check-bad``, ``make floorplan-check-fault``, ``make clock-check-spare-bad``).

Groups stand on a square grid of 140 um over the rows, clear of the macro halos, the channel blockages and 15 um of the core edge, so that every placed cell lies within 99 um of a group.
Over the biquads, modulators, noise generators and E5 sums (a point with at least 150 of their cells within the 140 um square around it) the pitch is halved to 70 um.
Five fill-in groups cover the cells that the grid leaves further away, in the channel between the linearizer SRAMs.

.. list-table::
   :header-rows: 1

   * - Group
     - Where
     - Cells of each group
   * - general (105, 5 of them fill-in)
     - every grid point
     - sdfxtp_1, 2 inv_1, inv_4, buf_2, buf_6, 2 nand2_1, 2 nor2_1, and2_1, or2_1, xor2_1, xnor2_1, a21oi_1, o21ai_0, o2bb2ai_1, a311oi_1, mux2_1, dlygate4sd3_1, 2 diode_2 (22)
   * - dense (85)
     - the extra points of the 70 um grid
     - 3 inv_1, 2 nand2_1, 2 nor2_1, 3 xor2_1, xnor2_1, and2_1, 2 and3_1, and4_1, and4_2, nand3_1, nand4_1, nor3_1, nor4_1, o22ai_1, o2111ai_1, o31ai_1 (23)
   * - island (4 at each biquad)
     - packed at the middle of the loop cells, 3 to 8 levels ahead of ``state_s``
     - 6 inv_1, 6 nand2_1, 5 nor2_1, 2 xor2_1, xnor2_1, nand3_1, nand4_1, nor4_1, o21ai_0, o22ai_1, o2111ai_1, a21oi_1 (27), and in the first group also o31ai_1, o2bb2ai_1, nor3_1, a311oi_1, inv_4
   * - loop (2 at each biquad)
     - at the middle of the loop cells of the low and the high half of ``state_s``
     - 2 buf_2, 2 buf_6
   * - clocked (one at each biquad)
     - beside ``filter_out``
     - 2 sdfxtp_1 on the output register's leaf

The mix is sized from ECO B's patch of release 1.1, mapped onto the spare cells: 269 cells, 187 from the netlist patch of the two ``round_up`` cones (48 inv_1, 41 nand2_1, 37 nor2_1, 11 xor2_1, 8 nand4_1 and 14 other kinds) and 82 from the hand-made incrementer (32 xor2_1, 16 and2_1, 16 and3_1, 12 and4_1, 4 and4_2, 2 flops).
Within 150 um of the cells that ECO B connects to, each kind must hold at least twice what ECO B takes; the ECO stage reports that count (``reports/eco_spares.txt``).
The islands exist because each ``round_up`` cone is some 14 gates deep behind the biquad loop: spread over the grid, its gates hopped between groups at every level (section "Metal-only changes" of ``doc/eco.rst`` and ``runs/spares_1_2.rst``).
The general mix adds buffers and inverters of two strengths for repeaters, a delay cell for hold, a multiplexer, a flop and antenna diodes.

On the release 1.2 base the pool holds 4,511 spares and 204 tie cells, 30,656 um2 or 1.02% of the core, and every placed cell lies within 98.8 um of a group (``runs/spares_1_2.rst``, ``runs/release_1_2.rst``).
The first picture shows it over the placed cells of the release base (``make spares-image``), the second the 270 spares that the third attempt at a metal-only ECO B took in the release run, most of them on the two loop islands, drawn from that stage's patched database before its route, which did not come out clean.

.. image:: images/jig_spares.png
   :width: 600

.. image:: images/jig_spares_eco_b.png
   :width: 600

Routing
=======

Signals are routed on met1 to met4 and clocks on met3 and met4.
met5 carries only the supply.
The global router's capacity is reduced by 0.45 on met1, 0.35 on met2 and 0.1 on met3 and met4, which leaves met1 and met2 room for pin access under the rails and beside the SRAM pin fields.
After global routing the timing is repaired with the routed parasitics, and antennas with ``repair_antennas -ratio_margin 30``.
The post-route repair (``make repair``) then works on sign-off's own extraction, and base4 is its result.

Fill cells are placed after detailed routing.
The block has no decap cells.
The GDS is streamed with KLayout from the DEF in the ``results`` folder of the flow or of the repair, next to which the technology file finds its LEFs, with the kit's cell GDS and the SRAM GDS of the PDK.
