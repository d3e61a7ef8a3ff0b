=====================
Waiuku-JIG floorplan
=====================

The block is a 1.6:1 rectangle with the two channels stacked north and south of a centre band.
Each channel's three SRAMs stand in one row, sine table first at the west end, then the low and high byte linearizers.
The configuration logic and every west pin sit in a band at the west end, and the ``dl_`` outputs leave through a narrow band at the east end.
All figures below are from the first synthesis with ``NTONES`` = 2 and are recomputed by ``flow/floorplan.tcl`` on every run.

Outline
=======

The core is sized for 48% utilization of the synthesized standard cells plus the macros, at 1.6:1.
The die adds two rows (5.44 um) at the top and bottom and 1.6 times that at the sides (8.74 um), so the die keeps the same ratio.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized standard cells
     - 68,011 cells, 346,093 um2
   * - Macros
     - 2 x 32x256 (190,713 um2 each), 4 x 8x1024 (203,273 um2 each), 1,194,518 um2 in all
   * - Core target, (cells + macros) / 0.48
     - 3,209,606 um2
   * - Core
     - 2,267.34 x 1,417.12 um (3.213 mm2, rows rounded to 2.72 um), 47.9% starting utilization
   * - Die
     - 2,284.82 x 1,428.00 um (3.263 mm2), 1.600:1

The macros take 37% of the core and their 20 um halos another 7%, so the standard cells fill about a fifth of what is left at the start.
Taps add 24,003 cells (30,033 um2).

Bands
=====

The free width beside a row of macros (877 um) is shared in the ratio 300 : 480 : 75 : 95 among the west band, the tone 1 column, the channel between the linearizers and the east band.
The free height beside the two rows (524 um) is shared 138.5 : 296 : 138.5 among the south band, the centre band and the north band.
Those are the planned sizes at the 2,340 um estimate, scaled to the real outline.

.. list-table::
   :header-rows: 1

   * - Band
     - Extent (core coordinates of the die, um)
     - Contents
   * - West band
     - x 8.7 to 286
     - AXI4-Lite slave, configuration registers, sequencer inputs, clock divider, test clock mux and reset synchronizers
   * - Centre band
     - y 580 to 852
     - port 0 logic of both channels: tone 0, noise, biquads, E5 sums, modulators, code 0 output registers
   * - Tone 1 column
     - x 766 to 1,209, in each macro row's height
     - tone 1 datapath, fed from the sine SRAM's port 1 on its east and south sides
   * - Channel between the linearizers
     - x 1,664 to 1,733 (69 um, 29 um of rows between the halos)
     - pin drivers only, soft blockages elsewhere
   * - North band
     - y 1,298 to 1,423
     - channel 0 code 1 output registers, port 1 address drivers
   * - South band
     - y 5 to 134
     - channel 1 code 1 output registers, port 1 address drivers
   * - East band
     - x 2,189 to 2,276 (67 um of rows outside the halo)
     - output buffers and the 66 ``dl_`` pins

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
     - (286.12, 852.20), (765.90, 1,249.70)
   * - ``u_channel0/u_linearizer/u_low/u_macro``
     - 8x1024
     - R0
     - (1,208.88, 851.54), (1,664.18, 1,298.00)
   * - ``u_channel0/u_linearizer/u_high/u_macro``
     - 8x1024
     - R0
     - (1,733.28, 851.54), (2,188.58, 1,298.00)
   * - ``u_channel1/u_sine_a/u_macro``
     - 32x256
     - MX
     - (286.12, 182.90), (765.90, 580.40)
   * - ``u_channel1/u_linearizer/u_low/u_macro``
     - 8x1024
     - MX
     - (1,208.88, 133.94), (1,664.18, 580.40)
   * - ``u_channel1/u_linearizer/u_high/u_macro``
     - 8x1024
     - MX
     - (1,733.28, 133.94), (2,188.58, 580.40)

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
     - tone 1 column
     - tone 1 column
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
     - tone 1 column (low), channel (high)
     - tone 1 column (low), channel (high)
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
  There are four such blockages in each row.
* The linearizer output registers (E8) and their zeroing gates are moved against the read data pins that feed them after global placement and legalized there.
  A read data pin drives at most 27.6 fF.
  A fence region around them made the global placer diverge, so they are not fenced.

Pins
====

Every pin is on met3, placed by ``flow/pins.tcl`` from name patterns.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``clk``
     - west
     - mid-height (713.66 um)
   * - ``cfg_clk_o``, ``seq_frame``, ``seq_restart``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - west
     - upwards from ``clk`` at a 2.72 um pitch
   * - ``rst_n``, ``cfg_rst_n``, ``test_mode``, ``scan_en``, ``axi_ar*``, ``axi_r*``
     - west
     - downwards from ``clk`` at a 2.72 um pitch
   * - ``scan_in[i]``, ``scan_out[i]``
     - west
     - level with chain i's eighth of the core height, moved just outside the AXI4-Lite group where they would land in it
   * - ``dl_ch0_data[31:16]``, ``dl_ch0_valid``, ``dl_ch0_data[15:0]``
     - east
     - upper half, top down, code 0 bits nearest the centre
   * - ``dl_ch1_data[31:16]``, ``dl_ch1_valid``, ``dl_ch1_data[15:0]``
     - east
     - lower half, bottom up, code 0 bits nearest the centre

Power grid
==========

* met1 rails follow the rows and stop at the halos.
* met4 straps, 1.6 um wide at a 55.2 um pitch, run north to south and stop at the halos.
* met5 straps, 1.6 um wide at a 54.4 um pitch, run east to west across the whole core, over the SRAMs too. They carry the supply pins (``VDD``, ``VSS``).
* Each SRAM's ring (``vccd1``, ``vssd1``) is joined by vias from every met5 strap that crosses its met4 sides.
* No signal is routed on met5.

The pitches are a first choice.
The static drop must stay within 3% of the supply on each rail, with each SRAM at 5 mW, and the straps will be set from that analysis once a routed database and the workload's activity exist.

Scan
====

Every flop is swapped for its scan twin before global placement (``sdfxtp``, ``sdfrtp``, ``sedfxtp``), with ``SCE`` on ``scan_en``.
After global placement the flops are cut into eight stripes of equal count from south to north, and each stripe becomes one chain.
A chain runs east along the upper half of its stripe and back west along the lower half in 20 um columns, so both of its ends are at the west edge.
Both clocks' registers share chains, because ``test_mode`` puts ``clk`` on the ``cfg_clk`` tree.
No chain ends on the first stage of a reset synchronizer.
The chain order is written to ``build/flow/scan_chains.txt`` for the shift simulation.
