==========================
ECO A and ECO B databases
==========================

ECO A was applied to the signed-off base (base4 after its repair, ``runs/base4.rst``), and ECO B to the result of ECO A, by the steps of ``doc/eco.rst``.
The commands were those of ``eco.mk`` and ``flow.mk`` (``make stream-gds`` for the GDS), run one at a time on base4, because the stamps of base4's earlier stages had moved.

Netlist patch
=============

.. list-table::
   :header-rows: 1

   * - Run
     - Cells added by the patch
     - Hand cells
     - Sinks rewired
     - Sinks left to the sign-off proof
   * - First ECO A patch, every changed register (route2eco, before the hand edits)
     - 358
     - 0
     - 75
     - 20
   * - ECO A, DITHER and E5 sums, read-back by hand
     - 188
     - 13 (2 registers, 11 read-back gates)
     - 36
     - 60 (the modulator codes through ``sum_e5[17]``, the noise sums unproven)
   * - ECO B on ECO A, round_up only, incrementers by hand
     - 187 (on the first ECO A database of base5)
     - 64 (2 registers, 2 x 31 incrementer gates)
     - 2
     - 78

The first patch rebuilt the read mux of bit 2 and the E5 adders whole, and two registers that the two syntheses merge differently (``sum_e5[17]``) pulled the modulator's code logic in as well (59 cells a channel).

ECO A attempts
==============

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at ss
     - Slew pins over at ss
     - Capacitance pins over
     - Result
   * - Read mux from the patch
     - -1.68 ns (``axi_araddr`` to ``axi_rdata[2]``, 15 new gates in series, flow's estimate)
     - 
     - 
     - read-back moved to a hand OR at ``read_data[2]``
   * - Hand read-back, new inputs on the roots of buffer trees
     - -2.41 ns (sign-off, the word reset to 165 registers)
     - 
     - 
     - new inputs moved to the nearest copy of their net in its buffer tree
   * - Nearest copies, sizing to the 1.5 ns limit on placement estimates
     - passes
     - 32 (worst ``eco_a_92/B`` 2.57 ns)
     - 10
     - kept
   * - Sizing to 0.6 ns
     - 
     - 
     - 
     - stopped: 165 wires split, over the 300-cell limit
   * - Sizing to 1.0 ns
     - passes
     - 91 (worst 2.84 ns)
     - 10
     - dropped, worse than 1.5 ns

The slew misses are on the new gates between the DITHER registers in the west band and the E5 adders near the centre: placed at the centre of their pins, they drive wires of several hundred micrometres, which placement estimates read at under half their routed load.
