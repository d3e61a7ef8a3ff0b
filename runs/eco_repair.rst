==========================================
ECO repair: rounding incrementer and wires
==========================================

ECO A on the repaired base4 and ECO B on ECO A (ECO A and ECO B databases, Results) were left open in sign-off.
ECO A had 32 pins over the 1.5 ns slew limit and 10 over their capacitance limit at ss, all on its new gates.
ECO B carried those over and missed setup at ss by 1.223 ns through its hand-made incrementer.
Both are now applied again from the base with the same patches, by ``make eco-a`` and ``make eco-ab``, and both sign off.

Incrementer
===========

The worst path ran from the ``round_up`` register of channel 1 through the 15 and2 gates of the ripple incrementer and ECO A's E5 adder into ``sum_e5[15]``:

::

    4.2208 v u_channel1/u_biquad/round_up$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_1)
   10.2570 v u_channel1/round_and_12/X (sky130_fd_sc_hd__and2_1)
   15.8766 v u_channel1/sum_e5[15]$_SDFF_PP0_/D (sky130_fd_sc_hd__sdfxtp_1)
   -1.2231   slack (VIOLATED)

``eco/eco_b.tcl`` now forms the carry into bit k, ``round_up`` AND ``filter_out[k-1:0]``, as a prefix AND in two levels.
The first level ANDs inside groups of four bits of ``{filter_out[14:0], round_up}``, and the second ANDs each group prefix with the whole groups below it (and2, and3 or and4).
That is 24 AND gates and 16 xor2 a channel, against 15 and 16 for the ripple, and at most two AND gates on any path.
The two whole-group ANDs that feed 13 and 9 gates are and4_2.
The hand edits stop with an error if a name they create is already taken by a net or an instance.

We kept the incrementer rather than bring ``round_up`` in as the carry of the E5 sum.
The carry-in would cost only a few gates a channel, but the adder's carry-in already takes the dither bit (ECO A), and a second carry means rewiring the bit-0 generate of the synthesized adder.
That net has no RTL name, and the rebuilt base will give it another name and form, so the hand edits could not find it by a query.
The incrementer needs only the ``filter_out`` nets, which keep their names.

The hand netlist was simulated gate by gate on 20,000 random values of ``filter_out`` and ``round_up`` a channel, and every sum equalled ``filter_out + round_up`` modulo 2^16.
Sign-off's equivalence and RTL checks prove it against the patched RTL.

Slew and capacitance
====================

The misses were not all on gates between the DITHER registers and the adders.
The ECO stage placed each new cell at the mean of its pins, where a wide net counted by its driver alone.
A gate that read the word reset was pulled towards the synchronizer, and then moved its input to the copy of the reset nearest to that spot, so the sum_e5 reset gates (``eco_a_92``, ``eco_a_1``) stood 600 um west of their registers and drove nor3_4 outputs back across the die.
The stage then sized gates and split wires on placement estimates, which read these wires at under half their routed load (``eco_a_93/Y`` 164 fF routed).

The fix is in two parts:

* ``flow/eco_apply.tcl`` places each new cell at the median of the ends of the boxes around its nets' other placed pins, with ten sweeps over the new cells so that chains settle.
  An input on a buffered signal does not pull, and afterwards moves to the copy of the whole buffer tree whose driver stands nearest.
  The sizing and splitting on placement estimates is gone.
* ``flow/eco_repair.tcl`` (``make eco-a`` and ``eco-ab`` run it after the route) extracts the routed block, and mends every net with a pin on a new cell that is over its capacitance limit or over 1.2 ns of slew.
  A start cell's new loads move behind a buf_4 at its output, a new gate with loads within 200 um takes its _4 size, and a new gate with far loads drives a chain of buf_4 from its output with a repeater every 600 um.
  Only this round's buffers and resized gates are unlocked for the legalizer, their nets are routed again incrementally, and the round repeats until no changed net is over.
  New loads on a start cell's net that a failing setup path runs through would also move behind a buffer (none did here).
  Antennas and fill follow, and the stage stops with an error if a changed net is still over a limit.

The extraction is ``flow/eco_extract.tcl``, run in a session of its own on a copy of the block, with the kit's OpenRCX max rules and via resistances.
On the ECO A database of the earlier run it gave each of the 51,570 nets the total capacitance of sign-off's SPEF, and the same slews on the 32 pins over.
It runs outside the repair session because ``extract_parasitics`` reorders the wires it reads, after which ``detailed_route`` stopped with DRT-1010 (a non-orthogonal wire on an SRAM net).

In ECO A the first round mended five nets with seven buffers:

.. list-table::
   :header-rows: 1

   * - Net
     - Buffers
   * - Dither carry of channel 1 (``eco_a_94``, 800 um to the E5 adder)
     - 2
   * - Dither carry of channel 0 (``eco_a_3``)
     - 2
   * - DITHER register outputs to the read-back gate
     - 1 each
   * - Read-back AND to the OR at ``read_data[2]``
     - 1

The median placement put the read-back decode (``eco_a_read_0`` to ``_8``) between the address input buffers at the west edge and x = 250 um, so the two DITHER outputs and the decoded bit cross some 480 um to it and on to the OR at ``read_data[2]``.
ECO B's first round sized one gate up.
The second round of each found no changed net over.

Runs
====

Each command below ran with the base stages held by ``-o``, after ``make -n`` showed that no base stage would run:

::

    make eco-a FLOW_DIR=build/base4 THREADS=4 -o build/base4/repair/results/6_final.odb -o build/base4/repair/results/6_final.gds
    make eco-ab FLOW_DIR=build/base4 THREADS=4 -o build/base4/repair/results/6_final.odb -o build/base4/repair/results/6_final.gds
    cd build/eco_a/src && signoff run signoff/jig_eco_a.toml -j 4 -D start=/work/main/build/base4/repair --out build/signoff/jig_eco_a
    cd build/eco_ab/src && signoff run signoff/jig_eco_ab.toml -j 4 -D start=/work/main/build/eco_a/work/flow --out build/signoff/jig_eco_ab

Both databases were built twice, the second time after the comments and the final check of the repair stage were edited, and ECO A's repair log came out the same line for line.
``build/eco_a/parasitics.done`` was removed first, because the start parasitics of ECO A had been extracted from base5.
The copies do not take ``runs/``, so ``runs/signoff.csv`` was copied into each before its sign-off run, as was ``signoff/pending`` without the ECO rows.

To see that the scripts find every start object by a query, ECO A was also applied to base5's repaired database in a scratch folder, with its patch made again against base5.
It took the same 200 cells and 7 buffers, and left no changed net over a limit.
The 13 slew pins still over are base5's own.
ECO B was not tried on another base.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A before
     - ECO A after
     - ECO B before
     - ECO B after
   * - Cells added
     - 205
     - 207 (7 repair buffers)
     - 251
     - 269 (82 by hand)
   * - Setup at ss, func
     - +0.134 ns
     - +0.127 ns
     - -1.223 ns
     - +0.127 ns
   * - Hold, worst mode and corner
     - +0.043 ns
     - +0.043 ns
     - +0.043 ns
     - +0.043 ns
   * - Slew pins over, ss
     - 32 (worst 2.57 ns)
     - 0 (changed nets at most 1.10 ns)
     - 34 (worst 2.61 ns)
     - 0 (changed nets at most 1.16 ns)
   * - Capacitance pins over, ss
     - 10 (worst 164 fF)
     - 0
     - 11
     - 0
   * - Slew and capacitance pins over, tt
     - 2 and 2
     - 0
     - 2 and 2
     - 0
   * - Nets rerouted
     - 579
     - 477
     - 601
     - 590
   * - Verdict
     - OPEN (electrical)
     - PASS
     - OPEN (slack, electrical)
     - PASS

In both the worst setup path at ss is a base path (``u_regs/noise_scale[5]`` to ``u_channel0/u_noise/scaled_u[15]``, +0.137 ns in base4).
The rounding paths now have 5.16 ns to spare (``round_up`` to ``u_channel1/sum_e5[12]``), and the base path into ``u_channel1/u_biquad/state_s[4]``, which ECO B's new loads had taken to -0.057 ns, is at +0.142 ns.
No start cell was moved, resized or removed, DRC and the router are at 0 and LVS is clean in both.

::

    SIGNOFF PASS jig_eco_a: 30 passed; not applicable: lock, rebuilt, levels, faults
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.12703, recorded as -1.2231 (within 0.242)
    SIGNOFF PASS jig_eco_ab: 29 passed; not applicable: lock, rebuilt, levels, faults, record

ECO B's first run failed on its recorded setup figure alone, and was repeated with ``--record``.
That wrote new ``jig_eco_ab`` rows into the copy's ``runs/signoff.csv`` (setup +0.127032 ns, hold 0.043147 ns, cell area 310665 um2, wire length 1.66955e+06 um, power 59.033 mW), which the main file does not hold yet.
ECO A's figures stayed within 2% of its rows.

The project's own checks on each final database:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO A
     - ECO B
   * - ``make scan-sim`` on the final netlist
     - PASS, 8 chains, 1,730 scan flops
     - PASS, 8 chains, 1,732 scan flops
   * - ``make clock-check`` on sign-off's SPEF
     - FAIL at ss in both modes
     - FAIL at ss in both modes
   * - Word clock register skew (limit 0.25 ns)
     - 0.629 ns
     - 0.629 ns
   * - ``u_channel0/u_sine_a/u_macro/clk0`` after the clk mean (limit 0.3 ns)
     - 0.381 ns
     - 0.380 ns
   * - Clock pins over 0.5 ns of slew
     - 17, worst 0.630 ns at ``clkbuf_cluster_4311203/A``
     - 17, worst 0.630 ns

The clock tree is the base's, frozen in both ECOs, and these are the misses of the base's own clock-check row, within 8 ps of its figures.

Failed or unchecked
===================

* The first ECO A run chose the copy of a buffered signal by its nearest pin.
  The root of the word reset has the tree's first buffers as its pins, so the new reset loads went back on the root, and setup on placement estimates fell to -2.86 ns (``u_word_reset/_1_`` at 3.76 ns of slew).
  The copy is chosen by its driver again.
* The first repair run extracted inside the repair session and stopped in its first detailed route with DRT-1010.
* The repair stage times the functional mode at ss alone; the other modes and corners were judged by sign-off only.
* The ECO procedure (Database) still describes the ECO stage's placement at the centre of pins and its sizing on placement estimates, and has no repair stage.
