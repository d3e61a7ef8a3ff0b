==========================
Waiuku-JIG ECO procedure
==========================

ECO A (dither) and ECO B (rounding of the biquad output) are specified in the block specification, section "Engineering change orders".
Both are made on the routed base database after RTL freeze, and the frozen RTL, flow scripts and base database stay as they are.
ECO A patches the repaired base, and ECO B patches the result of ECO A.
From release 1.2, ECO B is also built as a metal-only change from the spare cells of the base, as the next stepping after tapeout would be (section "Metal-only changes").
The ordinary ECO B stays the hand-off until the metal-only one passes sign-off and every own check.

Sources
=======

Each change is a set of patches in ``eco/``, applied in order to a copy of the project by ``make eco-src-a`` and ``make eco-src-ab``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
   * - ``eco_a_rtl.patch``
     - ``DITHER`` in ``CTRL`` bit 2, the noise state bit ``w[0]`` out of ``jig_noise``, the dither term at E5
   * - ``eco_a_bench.patch``
     - the model's dither term, its self-checks, the ``dither`` case and the ``+test=dither`` run
   * - ``eco_b_rtl.patch``
     - the ``round_up`` register of each biquad and its term at E5
   * - ``eco_b_bench.patch``
     - round half to even in the model, its self-checks and the ``rounding`` case

The copies live in ``build/eco_a/src`` and ``build/eco_ab/src``, each with its own ``build`` folder, and regenerate their test vectors from their own model.
Their testbench runs in CI (``make eco-bench``).

Netlist patch
=============

No tool computes a gate-level patch, so the flow does it in three steps:

* The patched copy is synthesized by the same flow (``make -C build/eco_a/src synth``).
* ``flow/eco_hand.tcl`` applies the change's hand edits to the start database and writes its netlist.
  The hand edits are in ``eco/eco_a.tcl`` and ``eco/eco_b.tcl``.
  They create the new registers under the names that synthesis gives them.
  For ECO A they also OR the ``DITHER`` read-back into ``read_data[2]`` ahead of the AXI4-Lite slave (11 cells), because the resynthesized read mux of bit 2, copied whole, came back as 15 gates in series and missed the AXI read budget by 1.7 ns.
  For ECO B they put an incrementer on the biquad output bits ahead of the E5 adder.
* ``scripts/eco_netlist.py`` compares that netlist with the resynthesized one.
  It simulates both with the same random values on registers and inputs matched by name, proves net equalities with a SAT solver, and for each register named in the change's ``patch_sinks`` copies only the gates whose function no base net already has.
  Its own check simulates the patched netlist against the new one on fresh patterns.
  The clock gate clones that the tree script adds per leaf (``u_cell_leaf_N``, ``u_cell_..._split_N``) are left out of the comparison, since they feed only clock pins and their original gate stands for them; sign-off's equivalence check proves them as enables.

Registers outside ``patch_sinks`` keep their logic.
The two syntheses merge the always-equal sign bits of the E5 sum (``sum_e5[17]`` and ``sum_e5[16]``) differently, so the modulator's code registers differ by name but not in function, and the noise sums are left unproven by the script's solver budget.
The sign-off equivalence check proves every register of the final netlist against the resynthesized netlist.

We added the incrementer for ECO B by hand because the resynthesized E5 adder would be copied whole (about 100 cells a channel) once a fourth term enters it.
The incremented output stays within 16 bits, because ``round_up`` is 0 when the output is 32767.
The same trick does not serve ECO A, because ``out + d`` reaches 32768.

Database
========

``flow/eco_apply.tcl`` loads the start database with sign-off's parasitics of it at the slow corner, and then:

* applies the hand edits and the netlist patch, and leaves the cells that lose their loads in place, so that no start cell moves or goes
* makes each new register a scan flop, hangs its clock on the leaf of a named sibling register (``clock_siblings``) and puts it in the scan chain ahead of the nearest chain flop
* places each new cell where it adds the least wire to its nets, over ten passes so that chains of new cells settle, and then moves each new input to the copy of its net in the same buffer tree whose driver stands nearest (the patch reads the word reset at its synchronizer, and 40 new loads there cost every reset path 2.4 ns)
* legalizes new cells with every start cell locked, routes the changed nets incrementally and writes ``5_2_route.odb`` with the list of new cells

``flow/eco_repair.tcl`` then mends the routed result on extracted parasitics, because placement estimates read the new wires at under half their routed load.
``flow/eco_extract.tcl`` extracts the routed block in a session of its own (an extraction inside the repair session rewrote the routed wires, and detailed routing then stopped with DRT-1010), and its capacitances equalled sign-off's SPEF on every net of ECO A.
Each net that touches a new cell and is over its capacitance limit or 1.2 ns of slew at ss is mended:

* a start cell keeps its own loads, and its new loads move behind a buf_4 at its output
* a new gate with near loads is upsized to _4
* a new gate with far loads drives a chain of buf_4, one repeater each 600 um

Only that round's cells are legalized and routed again, and rounds repeat until no changed net is over. Antennas and fill follow, and the stage stops with an error if a changed net is still over.

The sign-off configuration ``signoff/jig_eco_a.toml`` takes the base configuration and its limits, and adds a ``[frozen]`` table against the start database (ports, pins, pin order, outline, clock tree and placement, with the new registers excepted) and goals of at most 300 added cells and no moved start cell.
It runs inside the patched copy.
ECO A takes no spare cell. The spare count (``make spare-use-check`` with ``SPARE_MAX=0``) compares every spare's connections, place and cell between the base and ECO A, and fails on any change.

Metal-only changes
==================

A stepping after tapeout keeps the base layers, so a change there can only rewire the spare cells that the base holds (``doc/floorplan.rst``, Spare cells).
ECO B is built this way on base plus A, and the next change can follow the same steps.

* The patched copy is synthesized and the netlist patch is computed exactly as for an ordinary change (section "Netlist patch").
* ``flow/eco_spare_apply.tcl`` applies the hand edits and the patch to the start database, finds each new cell's place as in an ordinary change, and then folds each new cell onto a free spare: the nearest spare of the same cell, or of the same function at another drive, scarce cells first, with four sweeps that move a gate to a nearer spare once its neighbours have theirs.
  A spare is free while all its inputs are tied low and its output is open.
* Each connected cone of the netlist patch is then gathered on the spares nearest its biquad's loop island and improved by moves and swaps that shorten its nets. Placed gate by gate, a ``round_up`` cone of some 14 levels hopped between groups at every level and missed setup by 4.36 ns.
* ``flow/eco_spare_access.py`` reads the start DEF and looks, on each signal pin's li1 of every spare, for a contact whose met1 landing keeps 0.14 um from other nets' met1 and that leaves room for a via1 on it or at the end of a short met1 stub.
  The held wiring, the rails and the cells' met1 obstructions count. The spare's own tie net does not, since the stage routes every touched group's tie net again.
  A spare with a pin and no such spot is never taken, except the clocked spares, whose place is fixed by their leaf.
  The spare's tie connections are cut, the new cell's nets are joined to its pins, and the new cell is removed again.
* A carry-save loop net of a biquad (the fan-in of ``state_s``) that gains new loads and has less than 0.3 ns of setup to ``state_s`` on the estimate is mended from spares: its new loads move behind a free spare buffer where one stands nearer the driver than half the way to the loads, and otherwise the cone gate that reads it moves to one of the three nearest free spares of its cell beside the driver, kept only where the channel's worse of loop and ``round_up`` setup improves.
* A new register takes the clocked spare flop of its channel (``spare_ck_ch0_0``, ``spare_ck_ch1_0``), which stands on the leaf of the biquad output register behind the same gate and already sits in a scan chain.
  The register's loads join that flop's output net, so no clock sink is added and the scan order stays.
* The stage fails if any cell was added, removed, moved or resized, and writes the changed nets (every net whose pins changed, the spare groups' tie nets included) with their wiring removed.
* ``flow/eco_metal_route.tcl`` routes only those nets on met1 to met3.
  OpenROAD's ECO router moves neighbouring wires and clock trunks even where they are fixed, so the routing runs in a scratch session read from the DEF, in which every other net is made special wiring with its routed shapes as special boxes.
  The new wiring is then copied onto the changed nets of the original database, and the stage proves that every other net's wiring, the components and the special nets are unchanged by comparing the DEF of its input and output (``flow/eco_metal_compare.py``).
  The scratch route stops after 40 iterations, so that the stage ends in under an hour.
  It fails on a routing violation, an antenna violation on a changed net, or a changed net with a shape on met4 or above, and names each violation that lies at a spare pin.

Sign-off holds the change to base layers by ``[frozen]`` in ``signoff/jig_eco_ab_metal.toml`` (run in the ECO B copy with ``-D flow=build/metal``): base layers, ports, pins, pin order, outline and clock tree with no exception, met4, via3, met5 and via4 unchanged, and goals of no cell added, removed, resized or moved.
Sign-off's added-cell figure is zero by construction, so ``make spare-use-check`` counts the spare cells that the change took, at most 300, and fails on any added, removed or moved cell (its bad run adds one cell to the final list).
``make mask-check`` takes an XOR of every mask layer of the start and final GDS and names the layers that changed; it fails on a change below the contacts or above met3.

Timing and slew may be mended only with spare buffers, inverters and delay cells, and antennas with spare diodes or by routing; the flow has no such repair yet.
``runs/spares_1_2.rst`` records the attempts so far and what limits them.

The [frozen] check compares the mask layer sets; ``make mask-check`` on release 1.1's ordinary ECO B against its ECO A (``runs/reports/masks_release_1_1_eco_ab.txt``) shows why a metal-only flow is needed: diff, poly, licon1, li1, the contacts and every metal up to met4 changed.
