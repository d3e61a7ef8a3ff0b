=============
Design review
=============

The plan was reviewed twice before the RTL was written, by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it by reading and ran no flow.
Each finding below has a failing case, the fix that went into the block specification, and the test or run that covers it.
Run names are the testbench's ``+test=`` runs (see the verification notes) or the flow stage that measures the figure.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The divide-by-two register had no reset, so in a four-state simulation ``cfg_clk``, ``cfg_clk_o``, the configuration reset and every AXI4-Lite handshake stayed unknown, and gate-level runs from random starts came up in different phases.
     - The divider is cleared only while both resets are asserted, through both resets synchronized on ``clk``. After a combined reset ``cfg_clk_o`` first rises on ``clk`` edge 3. A reset of one domain alone keeps the phase.
     - ``reset_both`` (edge of the first ``cfg_clk_o`` rise); Icarus four-state run from both resets at time zero
   * - DR-2
     - serious
     - Gates closed by the default configuration blocked the synchronous resets behind them, so ``dl_*_valid`` came up unknown. Turning a channel off froze valid at 1 with a stale word, turning it on emitted stale words flagged valid, and a disabled tone kept adding its last product.
     - Gate enables include the word reset. Valid flags and output registers are on the ungated clock, cleared when the channel stops. A channel start loads every phase, the seed and cleared noise state. A tone's enable travels with its word to E4 and zeroes the product, and the tone gate stays open until that zero is registered.
     - ``reset_word`` with a channel off; ``onoff`` in both word clocks of a ``cfg_clk`` cycle; ``tone_switch``; Icarus run
   * - DR-3
     - serious
     - AXI4-Lite ready flops cleared only on the next ``cfg_clk`` edge after the reset was asserted, so a handshake could complete on that edge and the write was lost with no response. A word reset reached the slave through a ``clk`` register up to 24.242 ns late.
     - Ready and valid outputs are gated by the synchronized configuration reset with no register between, bounded by a written ``set_max_delay``. The word reset no longer reaches the slave at all (second review, cases 1 and 5).
     - ``reset_cfg`` and ``reset_sweep`` (valid held across the assertion in both word clocks of a ``cfg_clk`` cycle)
   * - DR-4
     - serious
     - The mixer took the biquad accumulator before saturation. With a1 = -1.95, a2 = 0.96 and full-scale noise the accumulator reaches 34,440, and a 16-bit tap wraps to -31,096. The plan also both rounded and truncated the state, and the tap put the E5 adder in series with the loop.
     - One rule: the state is truncated and saturated. A separate output register takes the same truncated, saturated value. ECO B later rounds that register's input half to even.
     - Model self-check and ``biquad_resonant`` case; timing report of the biquad output path
   * - DR-5
     - serious
     - ECO A as a carry into both modulator iterations became incrementers in the routed netlist (about 270 cells and a 0.7 ns setup miss on the second code).
     - ECO A adds the dither into the E5 sum, ahead of quantization in both iterations. ECO B's rounding bit goes into one new flop and is added at E5. The base keeps 2.5 ns of setup slack at ss on the E5 sum and 1.0 ns into the biquad output register.
     - Placement and routed timing reports of the two reserve paths; ECO runs and their cell counts
   * - DR-6
     - serious
     - Output registers in the east band put 700 to 880 um of wire on the linearizer data pins, 63 to 151 fF against the 27.6 fF limit, on 44 of 64 nets.
     - The output registers sit against each linearizer's data pins and drive ``dl_*`` through buffers within the output budget.
     - Placed and routed timing and capacitance reports at every corner
   * - DR-7
     - serious
     - Latency was counted from the sampling edge, so the plan's 8 was 9 at the pins, and two spare stages would have given 11 against the limit of 10.
     - Latency is counted at the pins: 9 word clocks, one spare stage.
     - ``workload`` prints ``FIGURE restart_latency_cycles`` and checks it on both channels and every restart
   * - DR-8
     - minor
     - A word reset that clears the xorshift state to zero stops the noise for good, and a model written from the same text agrees.
     - The start loads the state from the seed registers, whose default is not zero, and an all-zero seed is replaced by the default seed.
     - ``seed_zero`` case, used by the reset runs, so the noise is checked after each reset
   * - DR-9
     - minor
     - Port 1 address pins are spread over three macro sides, not only the far side. Address, mask and select pins carry a 0.04 ns transition limit that no cell meets at ss (124 pins).
     - Pin table from the LEF in the floorplan notes. Drivers at the halo edge, blockages clear of the pin fields, the pins listed as macro pins with their reason and a run-time Liberty copy without the limit.
     - Floorplan check script in CI; routed slew report

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - With AW and W accepted, a word reset alone forced ``BVALID`` low and dropped the write, so the master, which was not reset, waited for B forever, and a response already offered was withdrawn.
     - The word reset does not reach the AXI4-Lite slave. Nothing behind the port is in the word domain, because tables are written from configuration-domain registers. Transfers are dropped only by the configuration reset, which also resets the master.
     - ``reset_word`` (write waiting for B across ``rst_n``)
   * - SR-2
     - serious
     - In a capture cycle (``test_mode`` = 1, ``scan_en`` = 0) configuration registers are clocked through the test mux, earlier than in ``func`` by the divider's delay, and short paths into the word domain can miss hold. ``func`` holds ``test_mode`` at 0 and ``shift`` held ``scan_en`` at 1, so no mode timed them.
     - The ``shift`` mode holds only ``test_mode`` by case analysis and leaves ``scan_en`` free, so shift and capture paths are timed at 40 ns at both corners.
     - Sign-off timing of the ``shift`` mode
   * - SR-3
     - serious
     - A combined reset stops ``cfg_clk``, so configuration flops keep a stale ``ON`` bit until the first ``cfg_clk`` edge. The word domain left reset one edge earlier and started a channel with a false valid word.
     - The word domain treats a channel as off while the configuration reset is asserted (``run`` is ``ON`` gated by the synchronized configuration reset), and that reset ends only after two ``cfg_clk`` edges have cleared the registers.
     - ``reset_both`` with a channel on before the reset
   * - SR-4
     - serious
     - A table write soon after the channel was turned off took SRAM port 0 from words still in the pipeline.
     - Stopping a channel drops its words in flight at once. A table write waits until ``ON`` is 0, ``on_w`` is 0 and no valid flag is set, and a write with ``ON`` set answers SLVERR.
     - ``onoff`` (table write right after ``ON`` is cleared)
   * - SR-5
     - serious
     - Gating AXI4-Lite outputs directly with the word reset left -0.727 ns before any cell delay when the reset released mid-way through a ``cfg_clk`` cycle, and an assertion near a ``cfg_clk_o`` edge could split a handshake between master and slave.
     - Fixed with SR-1: the word reset does not gate the AXI4-Lite port. The configuration reset, which both sides share, still gates it asynchronously under a bounded ``set_max_delay``.
     - ``reset_word``, ``reset_sweep``; sign-off timing of the reset paths

Review of the specification
===========================

The block specification and interface notes that came out of the two reviews changed the plan in places (channel stop, the AXI4-Lite reset rules, table writes), so they were reviewed again in the same way before the RTL was complete.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - serious
     - "Ready while no write is in progress" did not say when a write starts. Read one way, W was never accepted after an early AW and the port deadlocked; read the other way, a second AW replaced the first and a response was lost.
     - ``axi_awready`` is high while no address is held and no response is pending, ``axi_wready`` likewise, and both rise at the B handshake.
     - ``registers`` (AW before W, W before AW, both together)
   * - SP-2
     - serious
     - ``cfg_clk_o`` is stopped during a combined reset, so a master whose reset needs an ACLK edge sees none, keeps AWVALID high, and the slave accepts that write after the reset.
     - The interface notes require the master to drop VALID asynchronously with ``cfg_rst_n`` (the AXI reset rule), or to hold ``cfg_rst_n`` to the second ``cfg_clk_o`` edge after a combined reset.
     - ``reset_both`` (ready and valid low at once, first access on edge 7)
   * - SP-3
     - minor
     - A table entry of 65535 with full amplitude gives tones of -32768 and 32767, so the stated tone and sum ranges were one LSB short, and with three tones the sum reaches -131072.
     - Ranges corrected. The sum still fits 18 bits, and the later ECO terms are 0 or +1, so the negative end needs no margin.
     - Model self-check; ``saturate`` case
   * - SP-4
     - minor
     - The start after ``rst_n`` alone was undefined by one clock, because ``on_w`` was not listed among the registers the reset clears.
     - ``on_w`` is cleared by the word reset; the start edge is edge 4 and valid rises after edge 11.
     - ``reset_word``
   * - SP-5
     - minor
     - Table write latency and the effect of a configuration reset during the write were undefined.
     - ``BVALID`` rises at the ``cfg_clk_o`` edge that ends the cycle in which port 0 is driven; an entry caught by the reset is either old or new.
     - ``registers``, ``reset_sweep``

Review of the release 1.1 plan
==============================

The power recovery of release 1.1 was reviewed by reading the released RTL, constraints, tree script and run records, with no run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - serious
     - Configuration registers gated per word by their write strobe alone would get no ``cfg_clk`` edge during the configuration reset, so the seeds and coefficients stay unknown after power-up and ``ON`` stays set after ``cfg_rst_n`` alone. The AXI4-Lite slave's holding registers and the ``cfg_clk_o`` leaf would stop between writes.
     - A word gate's enable is its write strobe or the synchronized configuration reset, and the slave's registers and the ``cfg_clk_o`` leaf stay ungated. Release 1.1 builds no word gates: the configuration registers keep their enables and every ``cfg_clk`` register stays on an ungated leaf, so the case cannot arise.
     - Icarus four-state run; the locked testbench's ``reset_cfg``, ``reset_both`` and ``reset_sweep`` on the final netlist (sign-off's gate simulation); scan shift simulation
   * - PR-2
     - serious
     - ``clk1`` tied low on an unused sine SRAM port leaves its select at the power-up state with the clock in its read phase, so a port-1 word line could stay open under port 0's table writes. No simulation model shows it.
     - ``clk1`` and ``csb1`` are tied high where the port is unused, by the wrapper's ``PORT1_USED`` parameter. The tree script takes only clocked SRAM pins.
     - ``make sram-tie-check`` on the synthesized and every final netlist (and its ``-bad`` copy with one ``clk1`` tied low); clock check counting 10 clocked SRAM pins; bench on the gate netlist
   * - PR-3
     - serious
     - The ``cfg_clk`` registers sit behind the divider's clock mux, the divider's clock-to-Q, the test clock mux and their own tree, so with a shallower word tree they would land well after the word clock mean, and every ``cfg_clk`` to ``clk`` path would lose that margin.
     - The ``cfg_clk`` path is built first for least depth (divider beside the pin, two-level tree) and the word tree is balanced to it, with insertion delay at most 3.2 ns at ss. Clock network power target 4.6 mW.
     - Clock check on sign-off's SPEF at ss and ff, in both modes: insertion, skew, ``cfg_clk`` and SRAM offsets; ``clock_power_mw`` in sign-off, 4.51 mW in release 1.1 (``runs/release_1_1.rst``) and 4.78 mW in release 1.2, where the 4.6 mW target is missed (``runs/clock_power_1_2.rst``)
   * - PR-4
     - serious
     - The release moves the clock latency that the chip level was timed against, so every ``dl_`` output changes earlier after the ``clk`` pin edge, and ``seq_`` sampling and ``cfg_clk_o`` move the same way. The block's own sign-off counts port budgets from its mean arrival and cannot see it.
     - The latency is part of the interface. The integration notes and the views' port report give the new latency and port timing at ss and ff beside release 1.0's.
     - ``make views`` port report (``flow/views_ports.py``) against ``runs/reports/views_ports_release_1_0.txt``; integration notes, section on the release 1.1 latency

Review of the release 1.2 plan
==============================

The spare pool and the metal-only ECO B were reviewed by reading the release 1.1 records, floorplan notes, ECO scripts and the ss Liberty, with no run.
The runs named here are the release run of release 1.2 at b6bd0ca (``runs/release_1_2.rst``), the first release 1.2 run at 18b027a recorded there, and the development runs before them (``runs/spares_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MR-1
     - serious
     - A spare flop joined to a leaf by metal makes that leaf 14 to 46 ps later, and a metal-only change can add no clock cell, with 8 ps of skew margin left.
     - Two clocked spare flops stand on each biquad output register's leaf, inserted before the stitch, so the tree is balanced with them and ECO B's ``round_up`` registers use them.
     - Clock check on every database (skew, insertion, offsets), ``[frozen]`` clock tree with no exception in ``signoff/jig_eco_ab_metal.toml``. In the release run the base reads 0.229 ns of skew and its ECOs 0.233 and 0.237 ns, after the clock trim (the first run at 18b027a read 0.250, 0.253 and 0.258 ns); the clocked spares were not used, because the metal-only ECO B was not handed over.
   * - MR-2
     - serious
     - The rounding logic reads the biquad's carry-save loop nets, and spares stand where the grid put them.
     - A reserve of 0.3 ns into the biquad state registers in the guard band and the ECO reserve check, loop repeaters and a loop island of spares at each biquad.
     - ``make post-check`` on the base (0.936 ns into ``state_s``); setup on the metal-only ECO B, which attempt 3 meets on the ECO stage's estimate (+0.105 ns, loop +0.339 ns) in the release run, with no routed figure
   * - MR-3
     - serious
     - ECO B took and3, and4 and and4_2 cells that the planned mix lacked, and sign-off counts no spare that a metal-only change takes.
     - The mix takes the cell types of the release 1.1 patch and is sized so that each kind holds twice ECO B's take within 150 um of its cells; ``make spare-use-check`` counts the spares taken, at most 300.
     - ``reports/eco_spares.txt`` of the ECO B stage (270 spares taken, every kind at least twice within 150 um in the release run); ``make spare-use-check`` with its bad run ``make spare-use-check-bad``, which in the release run counts 0 spares taken by ECO A and by the ordinary ECO B and has no metal-only database to count
   * - MR-4
     - serious
     - The ECO router moves neighbouring wires and clock trunks and the ECO stage replaces the fill, while a metal-only change must keep the base layers.
     - Only the changed nets are routed, on met1 to met3, in a scratch session with every other net held as special wiring, and spliced back; the fill stays.
     - The held-wiring comparison of ``flow/eco_metal_route.tcl``; ``[frozen]`` base layers and layers met4 to via4 in ``signoff/jig_eco_ab_metal.toml``; ``make mask-check``, seen to fail on the ordinary ECO B of releases 1.1 and 1.2. None of these ran on a metal-only database, because the scratch route did not come out clean.
   * - MR-5
     - serious
     - The stitcher chains every scan flop, so tied spares would break the chains, and after the stitch the checks fail on unchained or unclocked flops.
     - Unclocked spares go in after the stitch; the stitcher, the floorplan check and the clock check leave a spare flop out only with clock, data, scan input and scan enable tied low.
     - ``make stitch-check-bad``, ``make floorplan-check-fault`` and ``make clock-check-spare-bad``, each failing on a spare with its scan enable untied (the first two in ``.ci/run`` at b6bd0ca); scan shift simulation on the three release netlists
