=========================
Waiuku-JIG verification
=========================

The top-level testbench ``jig_tb`` (``tb/jig_tb.sv``) drives ``jig_top`` through its ports only and checks every output in every word clock.
It was written from the block specification and the interface notes, without the RTL, and it builds and runs unchanged on the synthesized and final netlists.
Data words are compared with the vectors of the bit-exact reference model, and everything else is compared with a cycle model of the control state that the bench carries itself.

Bench structure
===============

The bench generates ``clk`` from ``+period_ns`` and numbers its rising edges.
Inputs change on the falling edge of ``clk``, and every pin is sampled 0.2 ns before each rising edge, so no input or output is taken in the same time step as the edge that moves it.
This holds for the zero-delay netlists too.

The control model is stepped once per ``clk`` edge from the pins sampled before that edge.
It holds the following:

* the two-stage synchronizers of both resets, on ``clk`` for the divider and on ``cfg_clk`` for the configuration domain, each cleared asynchronously by its pin
* the divide-by-two register, so ``cfg_clk_o`` is checked in every word clock and a reset of one domain alone may not move its phase
* ``run``, ``on_w`` and the valid flags ``v1`` to ``v8`` of each channel, with the index of the word at each stage
* the configuration registers, written with byte strobes and field masks, and returned to their defaults by the configuration reset
* the AXI4-Lite slave: which of AW and W is held, whether a response is pending, and the expected ``axi_rdata``, ``axi_bresp`` and ``axi_rresp``

After each edge the bench compares ``cfg_clk_o``, all five AXI4-Lite ready and valid outputs, the response codes and read data while their valid is high, and ``dl_chN_valid`` with the model.
``dl_chN_data`` must be zero while its valid is low, and while it is high it must equal the expected word whose index the model carries to E8.
``scan_out`` is not checked, because functional mode gives it no value.

Nothing is judged until both resets have been asserted together for one ``clk`` edge.
Before that the bench drives random values on every input, the resets included, so each run starts from a random pin state and the gate-level runs add their random flop states.
Every run then applies both resets together, checks that ``cfg_clk_o`` first rises on edge 3, and reads ``ID`` in the first ``cfg_clk`` cycle after the configuration reset ends (edge 7).
``ID[3:0]`` must equal the ``NTONES`` that the case vectors were generated for.

A watchdog ends a run after 3 ms of simulated time (``+limit_us`` changes it).
A run prints ``BENCH PASS`` as its last line only if no check failed, and it stops with ``BENCH FAIL`` after 25 errors.

Vectors
=======

The model writes one folder per case under ``tests/cases``.
``cfg.hex`` holds the AXI4-Lite writes that load both channels' tables and registers, ending with the two ``CTRL`` writes that set ``ON``.
``events.hex`` holds restarts and register writes, each tied to a word of one channel, and ``ch0.hex`` and ``ch1.hex`` hold the expected words from word 0 after each channel's start.

The bench places every event on its exact edge, counted from the channel's start edge t0:

* A restart of word w drives ``seq_frame`` and the tone bits of ``seq_restart`` in the word clock that ends at edge t0 + w - 1.
* A register write used from word w presents AW and W together one ``cfg_clk`` cycle ahead, and fails if it is not accepted at edge t0 + w - 1.

Outside the restarts of the case, ``seq_restart`` carries random bits with ``seq_frame`` low, and ``seq_frame`` rises at random with restart bits set only for channels that are off or in a word reset.
The specification says that neither changes any output.

Runs
====

``design.json`` lists twelve runs, each named by its ``+test`` plusarg.
Review cases are those of the design review notes.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it checks
     - Review cases
   * - ``workload``
     - Both channels with every tone and shaped noise, twelve restarts (two in consecutive words, one of a disabled tone) and two ``CTRL`` writes, 3,000 words per channel compared. Prints ``FIGURE codes_per_clock`` over the window in which both channels run and ``FIGURE restart_latency_cycles`` as the worst restart latency at the pins, and fails if any restart takes other than 9 word clocks. This run gives the activity for power.
     - DR-7
   * - ``registers``
     - Reset value of every address in both register windows. Write and read-back of every register with each byte strobe, all ones and all zeros, reserved bits and ignored address bits 1:0. ``ID`` and ``STATUS`` refuse writes. SLVERR and no change for 34 unmapped addresses, including tone registers beyond ``NTONES``. Table reads and gap writes answer SLVERR. AW and W apart in either order, B and R held. A write and a read of one register accepted on the same edge return the old value, and of one table word the read answers SLVERR. Linearizer entries changed in full, in the low byte and in the high byte, proved by the next stream, and a write on strobes 3:2 proved to change nothing. Every sine entry rewritten with random strobes and scrambled other bytes, proved by the stream. Table writes while ``ON`` is set answer SLVERR and are proved absent by later words that read those entries. ``STATUS`` while running and while a channel drains. ``test_mode`` puts ``clk`` on ``cfg_clk_o`` and holds off both resets.
     - SR-4
   * - ``onoff``
     - ``ON`` written in either word clock of a ``cfg_clk`` cycle, stop mid-stream (valid falls after edge c + 2), restart from word 0 with the same stream, a table write issued right after ``ON`` is cleared and proved by the next stream, short ``ON`` pulses and quick toggles with ``STATUS`` read back to back throughout.
     - DR-2, SR-4
   * - ``reset_word``
     - ``rst_n`` alone at its minimum length in either word clock of a ``cfg_clk`` cycle, with a write waiting for B and a read waiting for R across it: both responses arrive and stay high until taken, registers are kept and both channels restart from word 0 with start edge 4. A word reset with channel 1 off gives no valid on it, and a table write inside the reset completes. An access in the first ``cfg_clk`` cycle after the reset ends. The full ``seed_zero`` case before the resets.
     - DR-2, DR-8, SR-1
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone at its minimum length in either word clock of a ``cfg_clk`` cycle, with AXI4-Lite valid held across the assertion (behind pending responses, and rising 1 ns before the reset with ready high). No handshake completes in the reset, every register returns to its default, both channels stop, the ``cfg_clk_o`` phase is kept, and a write and read presented during the reset are accepted together on the first edge after it ends. The tables survive, shown by restarting the channels.
     - DR-3, DR-8
   * - ``reset_both``
     - Both resets at their minimum lengths, overlapping by 24.242 ns in either order, and released together, each asserted in either word clock of a ``cfg_clk`` cycle with AXI4-Lite valid held across it and the channels on (channel 1 off in one case). No false valid, ``cfg_clk_o`` first rises on edge 3 after a joint release, the first access falls on edge 7, and defaults are restored.
     - DR-1, DR-3, DR-8, SR-3
   * - ``reset_sweep``
     - Each reset alone and both together, asserted in each of eight consecutive word clocks of a register write with a read beside it, and the configuration resets also in each word clock of a table write. Word resets leave the transfers complete, configuration resets drop them, and the channels are compared after each set.
     - DR-3, SR-1, SR-5
   * - ``tone_switch``
     - Tones switched off and on mid-stream and ``NOISE_EN`` toggled by case events, 2,000 words per channel.
     - DR-2
   * - ``biquad_resonant``
     - Resonant biquad (A1 = -1997, A2 = 983) at full-scale noise, state and output saturated, output gated while the state runs on.
     - DR-4
   * - ``live_write``
     - ``INC``, ``START``, ``AMP``, ``NOISE_SCALE`` and every coefficient written while the channel runs, each on the edge of its word.
     -
   * - ``saturate``
     - Codes clipped at both ends, clipped sine table with slopes past 65535.
     -
   * - ``fold_edges``
     - Phases at the quadrant and index boundaries, random sine and linearizer tables, restarts in consecutive words.
     -

DR-5, DR-6 and DR-9 concern timing, capacitance and pin placement, which no simulation can show.
The bench checks the function of the paths that they name (the E5 sum, the output registers and the port 1 reads, which ``single_tone`` and ``fold_edges`` use for code 1 and tone 1), and the timing and floorplan checks cover the rest.
The four-state Icarus run of DR-1 and DR-2 is a script of its own.

Readings of the documents
=========================

The bench fixes a few points where a rule had to be applied to a case that the documents do not spell out.

* ``STATUS`` is sampled on the word clock edge in the middle of each ``cfg_clk`` cycle, so a read accepted at ``cfg_clk`` edge k shows ``on_w`` and the valid flags as they stood after word clock edge k - 2 (interface notes, Address map). The table-write wait uses the same sample.
* A table write on a stopped channel answers one ``cfg_clk`` edge after it is accepted. A table write that answers SLVERR may answer at any delay, but every one must answer at the same delay.
* With the two resets released apart, the divider restarts from the release of the first one, since it is cleared only while both are asserted.
* The bench holds AXI4-Lite valid for two word clocks into a configuration reset, which the master rule does not allow, to show that the slave's ready outputs are low from the moment of assertion.

Results
=======

Results on the RTL with ``NTONES`` = 1, from ``signoff run signoff/jig.toml -j 4 --only lock,design,bench`` and ``signoff run signoff/jig.toml -j 4 --only coverage,mutants`` (``make bench`` and ``make mutants`` with ``THREADS=4``).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Runs passed
     - 12 of 12
   * - ``bench_codes_per_clock``
     - 4.0
   * - ``bench_restart_latency_cycles``
     - 9 on every restart at the pins, both channels
   * - Line and branch coverage
     - 97.6% (327 of 335) and 97.0% (131 of 135)
   * - Mutants caught, all modules
     - 29 of 30, with 4 more proved equivalent and 1 set aside by rule
   * - Mutants caught, control logic
     - 19 of 20, with 1 more proved equivalent and 1 set aside by rule

Two mutants survive:

.. code-block:: text

   survivor 22 (all): rtl/jig_tone.sv:94: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_channel0.g_tone[0].u_tone.enable_e3
   survivor 105 (control): rtl/jig_channel.sv:75: u_channel1.on_w stuck at 1 in 'rst | on_w', in the logic of u_channel1.u_channel_gate.enable

Both change only when a clock gate opens, and no test at the ports can catch either:

* The reset value of ``enable_e3`` in ``jig_tone`` inverted. The magnitude and sign registers of E3 are cleared by the same reset, so the first product taken after it is 0 either way. The only effect is that the gate of a disabled tone passes two more edges at the first start after the reset.
* ``on_w`` stuck at 1 in the channel clock gate's enable. The gate then stays open while the channel is off, which costs power but changes no output. The phase, noise and biquad registers are loaded or cleared at the start edge, the residuals are held at 0 while ``v5`` is 0, and the sum and code registers are overwritten before word 0 reaches them.

A check on the gated clocks would have to reach inside the design.
Sign-off does not accept that in the testbench (its bench check fails on any reference through ``dut`` and on ``bind``), and it simulates the mutants on a flattened copy of the RTL in which the channel's internal names are gone, so both mutants stay listed here.
A monitor on both channels' gated clocks was run outside sign-off on copies of the RTL with each change made by hand.
With the channel gate held open, the channel clocks passed 15,000 to 17,500 edges while off in each of the ``onoff``, ``reset_word``, ``tone_switch``, ``reset_both`` and ``workload`` runs, and with ``enable_e3`` reset to 1 the disabled tone of channel 1 passed two more edges in ``tone_switch``.
Every one of those runs still ended in ``BENCH PASS``.

The wait of a table write for a channel that has not yet stopped cannot be reached by any sequence of AXI4-Lite transfers, because the write that clears ``ON`` must complete first.
It is kept as a safeguard, and a mutant in it survived in an earlier draw.

Four-state run and scan shift
=============================

Two scripts cover what the bench and sign-off leave out: the four-state Icarus run of DR-1 and DR-2, and a shift through every scan chain of the placed netlist, which sign-off does not trace.
Each has a ``-bad`` target that runs it on a deliberately broken input and must exit non-zero.

Four-state run
--------------

``make xsim`` (``checks/xsim/run_xsim.py``) builds ``checks/xsim/jig_xsim_tb.sv`` with the RTL of ``design.json`` at its default ``NTONES`` in Icarus.
The kit cells in the RTL come from the kit's cell Verilog (``FUNCTIONAL``).
The kit's SRAM models do not elaborate in Icarus, so ``checks/xsim/sram_models.v`` stands in for them with the same ports and timing: inputs taken on the rising edge, ``dout`` unknown from 1 ns after it, reads and writes on the falling edge with read data 3 ns later, and memory unknown until written.

* Both resets are driven low from time zero with every other input known, ``clk`` runs at 12.121 ns, and both resets are released together after eight word clocks.
* From edge 20 after the release, ``cfg_clk_o``, the five AXI4-Lite ready and valid outputs and ``dl_chN_valid`` are sampled 1 ns after each ``clk`` edge and 0.2 ns before each rising edge and must be 0 or 1, and ``dl_chN_data`` must be 0 while its valid is low.
  ``cfg_clk_o`` must first rise on edge 3 and then on every second edge.
* After 400 word clocks an AXI4-Lite master on ``cfg_clk_o`` reads ``ID``, writes linearizer entry 512 of both channels and sine entry 0, and sets ``ON`` and ``NOISE_EN`` of channel 0 with every tone and of channel 1 with none.
  With amplitudes and noise scale at 0 both codes are 0, so ``dl_chN_data`` must read entry 512 in both halves while valid is high.
  Valid must rise after edge c + 9 and, once ``ON`` is cleared, fall after edge c + 2.
* Any error, a handshake that does not complete or the 200 us watchdog gives ``XSIM FAIL`` and a non-zero exit.

``make xsim-bad`` runs the bench on a copy of ``jig_clkgen.sv`` whose divider clear is tied low, the failure of DR-1.
A second bad input, the word reset taken out of the channel and tone gate enables, does not show at the pins, because the start clears the pipeline before the first valid word reaches E5; it was not kept.

Scan shift
----------

``make scan-sim`` (``checks/scan/run_scan.py``) writes the netlist of ``3_place.odb`` with OpenROAD and checks ``scan_chains.txt`` against it: every scan flop on exactly one chain, one chain for each ``scan_in`` bit, and lengths equal within one.
``checks/scan/jig_scan_tb.sv`` then simulates the netlist in Icarus with the kit's cell models at a unit clock-to-output delay and the SRAMs as port stubs, at 40 ns, with ``test_mode`` and ``scan_en`` at 1 and both resets high.
It shifts a pseudo-random pattern of the longest chain plus 64 bits into every chain, and the delay at which each ``scan_out`` repeats its ``scan_in`` must equal the chain's length.
One capture clock with ``scan_en`` at 0 follows, and the shift is repeated with a new pattern.
Chain count and lengths are read from the chain file and the netlist.

``make scan-sim-bad`` ties the scan input of the middle flop of chain 3 (``SCAN_CUT_CHAIN``) low in a copy of the netlist.

SRAM port ties
--------------

``make sram-tie-check`` (``checks/sram/run_sram_ties.py``) reads a structural netlist, by default the synthesized one, through OpenROAD's netlist reader (``checks/sram/sram_ties.tcl``), and checks that every SRAM port that ``NTONES`` leaves unused has ``clk1`` and ``csb1`` tied high (a constant or a tie cell's high output) and ``addr1`` tied low, and that every used port's clock traces back to ``clk`` through buffers, even inverter counts or clock gates.
``make signoff`` runs it on the synthesized netlist and on the final netlist of each database.
``make sram-tie-check-bad`` ties one unused ``clk1`` low in a copy of the netlist and must fail.

The spare cells of the base (``doc/floorplan.rst``, Spare cells) have checks of their own.
The stitcher, the floorplan check, the clock check and the scan shift simulation leave a spare flop out only when its clock, data, scan input and scan enable are tied low; ``make stitch-check-bad``, ``make floorplan-check-fault`` and ``make clock-check-spare-bad`` free one spare's scan enable and must fail, and did on the development bases of ``runs/spares_1_2.rst``.
``make spare-use-check`` compares every spare's connections, place and cell between a change's start and final databases; with ``SPARE_ARGS=--cells-added`` it passes an ordinary change that takes no spare, and without it it also fails on any added, removed or moved cell, which ``make spare-use-check-bad`` plants.
``make mask-check`` XORs every mask layer of two GDS files and fails on a change outside the contacts and met1 to met3; on release 1.1's ordinary ECO B it fails, as it must (``runs/reports/masks_release_1_1_eco_ab.txt``).

Post-layout checks
==================

These checks measure what sign-off does not.
Each reads the latest database with a built tree: ``results/6_final.odb``, else the newest ``5_*.odb``, else ``4_cts.odb``.
On the final database it reads each corner's SPEF that is newer than the database (sign-off's, then the hand-off views', then the flow's); on any other it estimates parasitics from placement and says so.
A check that cannot run fails.

Clock tree
----------

``make clock-check`` runs one OpenROAD session for each mode and corner, because generated clocks mix latencies when several corners share a session.
Each session reads the corner's Liberty, the SRAMs' typical view with the SDC's 10% derate, and the mode's SDC after ``set ::clock_tree_built 1``.
A sink's arrival is that of its active edge, midway between the early and late derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Skew among the registers of ``clk``, and of ``cfg_clk``
     - 250 ps
   * - Each SRAM clock pin against the ``clk`` registers' mean
     - 300 ps
   * - ``cfg_clk`` registers' mean against the ``clk`` registers' mean
     - 300 ps in ``func``; reported in ``shift``, where the mux bypasses the divider
   * - Slew at every clock network pin: tree buffers and inverters, clock gates, the mux, the divider and its path to the mux, register and SRAM clock pins
     - 0.5 ns, the SDC's ``-clock_path`` limit
   * - Insertion delay, the mean arrival at the registers of ``clk`` and of ``cfg_clk`` after the ``clk`` pin, in both modes at ss
     - 3.2 ns (reported at ff)
   * - Clocked SRAM clock pins, and the unused ports' clock pins tied to logic 1
     - exactly as many as ``NTONES`` gives (10 at ``NTONES`` = 1, with 2 tied)

Insertion delay is printed as minimum, mean and maximum for each clock.
The divider register drives the ``cfg_clk`` mux and hangs on the port buffer, so it is reported apart and left out of the skew.
``make clock-check-bad`` swaps the clock buffer that drives the most clock pins for the weakest cell of its kind, in a copy under ``build/post/``, and must fail.

The check reads sign-off's SPEF with the divider that the file declares, and fails on any message of the SPEF reader and on any clock net without parasitics from it; ``make clock-check-spef-bad`` feeds a copy with one clock net renamed and another one's parasitics removed, and must fail.

ECO reserves and room
---------------------

``make post-check`` times the functional mode at ss and reports:

* core utilization: cells, taps and macros over the core, with fill and decap cells left out; at most 62%, the floorplan check's ceiling;
* the worst setup slack into ``u_channel*/sum_e5*`` (at least 2.5 ns) and ``u_channel*/u_biquad/filter_out*`` (at least 1.0 ns), for each channel;
* the placement density around each channel's biquad and E5 sum cells: cell area over row area in 100 um windows stepped by 50 um over the box that holds them, leaving out windows under 25% rows. The highest must stay below 65%.

``make post-check-bad`` passes a 30% density limit and must fail.

Hand-off views
--------------

``make views`` writes ``build/views/handoff/`` from ``results/6_final.odb`` and fails with "no final database" until it exists:

* ``jig_top.gds``, the flow's ``6_final.gds``;
* ``jig_top.lef``, from ``write_abstract_lef -bloat_occupied_layers``;
* ``jig_top.v`` and ``jig_top.pg.v``, the netlist without and with supply pins;
* ``jig_top_slow.spef`` and ``jig_top_fast.spef``, from OpenRCX with the kit's max and min calibre rules;
* ``jig_top_slow.lib`` and ``jig_top_fast.lib``, from ``write_timing_model``, one corner a session, from the functional SDC without the port driver cells;
* ``jig_func.sdc``, ``jig_shift.sdc`` and ``jig_common.sdc``, which source ``/opt/signoff/sdc.tcl``.

ECO testbenches
---------------

Each ECO copy runs the testbench of its own patch (``make eco-bench``, in CI), with the vectors that its own model generates.
The sign-off command takes at most twelve runs, so the ECO copies merge ``saturate`` and ``fold_edges`` into one run to make room for ``dither``, and ECO B runs ``rounding`` inside the ``biquad_resonant`` run.

* ``dither``: ``DITHER`` set on one channel and clear on the other, toggled mid-stream, with and without ``NOISE_EN``, and with all tones off so that the sum is the dither bit alone; ``CTRL`` bit 2 is written and read back on both channels.
* ``rounding``: the state held at the top and bottom of its range with fractions of 511, 512, 513 and 700, saturation on both sides, and about 370 ties of each parity.

The model's self-checks were seen to fail on four wrong dither versions and seven wrong rounding versions, and the ECO A bench fails on the base RTL (``CTRL`` reads 0 where 4 is written).
The ECO copies' coverage and mutants run only in their whole sign-off runs.
