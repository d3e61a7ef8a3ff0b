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

Results
=======

``signoff run signoff/jig_eco_a.toml`` inside ``build/eco_a/src`` on the kept ECO A database (sizing to the 1.5 ns limit):

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    FAIL  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 32 pins over; worst eco_a_92/B 2.568 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 10 pins over; worst eco_a_93/Y 164.2 fF (at most 91.56)
    SIGNOFF FAIL jig_eco_a (not signed off): 28 passed; failed: electrical

Figures: 205 cells added, none removed, resized or moved, 579 nets rerouted, setup +0.134 ns, hold +0.043 ns, 0 DRC, LVS clean.
The electrical misses stand in ``signoff/pending``.
The scan shift simulation of the final netlist passes (chains 2 and 5 hold one new flop each, 217 flops).

ECO B was applied to that database.
Its hand edits first named each incrementer AND gate like the carry net it drives (``round_carry_N``), which Verilog readers reject; the gates were renamed ``round_and_N`` in the routed database (names only, no geometry), and ``eco/eco_b.tcl`` now uses those names.

The first whole sign-off run of ECO B failed equivalence and the RTL check on ``sum_e5[16]`` and, through it, the modulator codes of both channels.
The equivalence check compares next states from any register state, and in the unreachable state of an output of 32767 with ``round_up`` set the hand incrementer wraps in 16 bits, where the patched RTL summed in 18.
The ECO B patch now forms ``out + round_up`` in 16 bits, as the specification now states; the two agree in every reachable state, because ``round_up`` is 0 at 32767.
That run also missed setup by 1.223 ns on four endpoints through the ripple incrementer (``signoff/pending``).

After that change, ``signoff run signoff/jig_eco_ab.toml`` inside ``build/eco_ab/src``:

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  electrical   11 of 19 items passed
    OPEN  slack        41 of 42 items passed
    SIGNOFF OPEN jig_eco_ab (not signed off): 27 passed; open: slack, electrical

Figures: 251 cells added (187 from the patch, 64 by hand), none removed, resized or moved, 601 nets rerouted, setup -1.223 ns on 4 endpoints, hold +0.043 ns, 0 DRC, LVS clean.
The ECO A run with its pending rows ended ``SIGNOFF OPEN jig_eco_a``, 29 passed, open: electrical.
The scan shift simulation of ECO B's final netlist passes.
