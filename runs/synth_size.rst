=======================================
Synthesis size and the choice of NTONES
=======================================

``NTONES`` is to be chosen as the value that comes nearest to 38,000 placed cells.
We synthesized the block with ORFS (slang frontend, sky130hd, ``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_ARGS`` = -noabc, empty ``ADDER_MAP_FILE``) for each value, with the area ABC script (``ABC_AREA`` = 1) that the flow uses, and once more for ``NTONES`` = 2 with the stock speed script.
Cells are standard cells only, the SRAMs are counted apart, and areas are Yosys's figures from the typical Liberty.

.. list-table::
   :header-rows: 1

   * - NTONES
     - ABC script
     - Synthesized cells
     - Cell area (um2)
     - SRAMs
     - Yosys run
   * - 1
     - area
     - 52,827
     - 272,032
     - 6
     - 32 s
   * - 2
     - area
     - 68,011
     - 346,026
     - 6
     - 41 s
   * - 3
     - area
     - 83,188
     - 419,479
     - 8
     - 52 s
   * - 2
     - speed
     - 43,003
     - 310,380
     - 6
     - 40 s

By unit, with ``NTONES`` = 2 and the area script (each channel has the same units):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``jig_biquad`` (per channel)
     - 10,587
     - 52,635
   * - ``jig_tone`` (per tone)
     - 6,825
     - 32,178
   * - ``jig_noise`` (per channel)
     - 5,874
     - 29,453
   * - ``jig_regs``
     - 4,778
     - 34,081
   * - ``jig_sdm`` (per channel)
     - 611
     - 3,437
   * - ``jig_channel`` own logic (per channel)
     - 556
     - 2,883
   * - ``jig_axil``
     - 474
     - 3,938
   * - ``jig_linearizer`` own logic (per channel)
     - 132
     - 1,046
   * - clock and reset units, sequencer input
     - 46
     - 475

Placement adds cells: port buffers, the resizer's repair buffers and the timing repair, less the 1,469 synthesis buffers that are removed before global placement.
In the first placed run (``NTONES`` = 2, area script) 68,011 synthesized cells became 73,886 placed cells (8.6% more), not counting 24,003 taps; in the final flow 62,736 became 64,195 (2.3% more).
The sign-off cell figure leaves taps, fill and decap out, so we count the same way.

* With the area script, ``NTONES`` = 1 is nearest to 38,000 (about 57,000 placed), and ``NTONES`` = 2 gives about 74,000.
* With the speed script, ``NTONES`` = 2 gives about 47,000 placed, nearer than either.
* ``NTONES`` = 3 is the furthest in every case and needs two more SRAMs.

The area script maps through ``map -B 0.9`` into mostly nand2 and inverter cells (29,340 nand2_1 and 7,416 inv_1 at ``NTONES`` = 2).
Giving ABC a real clock target (``ABC_CLOCK_PERIOD_IN_PS`` = 5000 in place of the 12.121 that ORFS reads from the SDC) changed the count by 20 cells, so the count follows the script, not the target.
The choice of ``NTONES`` therefore rests on the synthesis script, and the script is chosen by timing (see the record on the ABC script against placed timing).

These runs used the first RTL.
The flow as it stands (last RTL edit, ``-booth``) synthesizes 62,736 cells with ``NTONES`` = 2 and places 64,195; at the same ratio ``NTONES`` = 1 would place about 50,000.
Both are far from 38,000, and ``NTONES`` = 1 is the nearer.

The speed script misses the word clock by more than 6 ns after placement, so the flow keeps the area script, and the block is built with ``NTONES`` = 1.
With it and the restructured biquad, route2 synthesized 47,763 cells and placed 51,415 (taps apart), and the routed database holds 54,284 cells.
That is 43% above the 38,000 of the plan, against about 69% for ``NTONES`` = 2 on the same flow.
The figure rests on the ABC area script, which maps most logic into nand2 and inverter cells; nothing was added or removed to move it.
