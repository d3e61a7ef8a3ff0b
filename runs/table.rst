=========
Run table
=========

The runs up to the last RTL edit are ``NTONES`` = 2 and the later ones ``NTONES`` = 1, all at the slow corner (ss, 100 C, 1.60 V) with 5% OCV on cells and nets and 10% on the SRAMs, on 8 threads.
Setup figures before the clock tree use ideal clocks and placement parasitics.
Hold, global route overflow and DRC are not measured before the clock tree and routing.
Hold is at the fast corner (ff, -40 C, 1.95 V).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth sizing (4 runs)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 272,032 to 419,479 um2 of cells
     - Synthesis size and the choice of NTONES
   * - fence regions
     - global placement, stopped (GPL-0305)
     - 
     - 
     - 
     - 
     - 
     - 
     - Fence regions at the linearizer data pins
   * - first placement
     - detailed placement
     - -0.601 [1]
     - -21.15 [1]
     - not run
     - not run
     - not run
     - 409,034 um2 of cells, die 3.263 mm2
     - Scan enable left unbuffered
   * - scan_en dont_touch
     - global placement, stopped (RSZ-3006)
     - 
     - 
     - 
     - 
     - 
     - 
     - Scan enable left unbuffered
   * - scan_en buffered
     - detailed placement
     - -0.459 [1]
     - -6.24 [1]
     - not run
     - not run
     - not run
     - 402,520 um2, die 3.263 mm2
     - Scan enable left unbuffered
   * - ABC speed script
     - setup repair, stopped
     - -6.34
     - -1,486
     - not run
     - not run
     - not run
     - die 3.176 mm2
     - ABC script against placed timing
   * - scan_en timed, supplies joined
     - detailed placement
     - -0.665 [1]
     - -7.19 [1]
     - not run
     - not run
     - not run
     - 402,805 um2, die 3.263 mm2
     - Stale slack in the placing session
   * - new RTL, -noabc
     - detailed placement
     - -0.066
     - -0.279
     - not run
     - not run
     - not run
     - 362,117 um2, die 3.238 mm2
     - Booth-encoded multipliers
   * - new RTL, -noabc -booth
     - detailed placement
     - -0.040
     - -0.040
     - not run
     - not run
     - not run
     - 356,208 um2, die 3.226 mm2
     - Booth-encoded multipliers
   * - earlier RTL, -booth, make place
     - detailed placement, global route estimate
     - -0.040 (-4.63 at global route)
     - -0.040 (-292.6 at global route)
     - not run
     - 0
     - not run
     - 356,208 um2, die 3.226 mm2
     - Global route estimate of the placement
   * - density 0.4, scratch
     - detailed placement, global route estimate
     - -0.068 (-3.75 at global route)
     - -0.453 (-284.7 at global route)
     - not run
     - 0
     - not run
     - 370,074 um2, die 3.226 mm2
     - Global route estimate of the placement
   * - flow as committed, last RTL edit
     - detailed placement
     - -0.010
     - -0.017
     - not run
     - not run
     - not run
     - 347,336 um2, die 3.201 mm2
     - Run table (this page)
   * - ``NTONES`` = 1, make place
     - detailed placement
     - -0.046
     - -0.114
     - not run
     - not run
     - not run
     - 270,770 um2, die 3.055 mm2
     - ECO reserve as guard band
   * - ECO guard band
     - detailed placement, global route estimate
     - -0.039 (-2.056 at global route)
     - -0.101 (-145.4 at global route)
     - not run
     - 0
     - not run
     - die 3.055 mm2
     - Setup loss between placement and route
   * - routability-driven global placement
     - detailed placement, global route estimate
     - -0.071 (-1.617 at global route)
     - -0.598 (-136.5 at global route)
     - not run
     - 0
     - not run
     - 288,317 um2, die 3.055 mm2
     - Setup loss between placement and route
   * - clock tree, stock root (scratch)
     - clock tree, before repair
     - -2.131
     - -215.8
     - -2.755
     - not run
     - not run
     - 
     - First clock tree builds
   * - clock tree, root and cfg_clk reworked (scratch)
     - clock tree, before repair
     - -0.936
     - -29.87
     - -2.659
     - not run
     - not run
     - 
     - First clock tree builds
   * - committed flow, make final
     - clock tree with repair (global route running)
     - -0.370 (3 endpoints at -0.078 under the guard band before the shift hold pass)
     - -5.81
     - -1.607 at ff, 169 endpoints
     - not run
     - not run
     - design area 1,534,044 um2, 51%
     - First clock tree builds
   * - route1: flow at 8fc3a8e, make final
     - routed, filled, GDS
     - -0.989 at ss in sign-off, 33 endpoints (the flow's own report: +1.112)
     - -5.57
     - +0.083 in sign-off (the flow's report, both corners in one session: -0.874 at ff)
     - 0
     - 0 router markers, 0 antenna
     - design area 1,557,326 um2, 52%
     - First routed database
   * - route2: flow at f1c4a25 (reworked clock tree), make final
     - routed, filled, GDS; whole sign-off run
     - -0.365 at ss in sign-off (the flow's own report: +2.248)
     - -0.72
     - +0.067 (sign-off, every mode and corner)
     - 0
     - 0 router markers, 0 DRC (KLayout deck), LVS clean, 1 antenna net
     - 313,377 um2 of cells, 51.0% utilization, die 3.055 mm2
     - Sign-off of the reworked clock tree
   * - route2eco: route2 with ``flow/eco_repair.tcl``
     - post-route repair, GDS; whole sign-off run
     - +0.271 at ss in sign-off
     - 0
     - +0.050 (sign-off, shift at ff)
     - 0
     - 0 router markers, 0 DRC (KLayout deck), LVS clean, 0 antenna; ``SIGNOFF OPEN``, only clocks open
     - 314,510 um2 of cells, 51.1% utilization, die 3.055 mm2
     - Post-route repair ECO
   * - base3: frozen RTL, divider mux, tone clusters
     - routed; sign-off timing before the repair
     - -1.040 at ss in sign-off (before repair)
     - 
     - -0.018 (shift, ff)
     - 0
     - not run
     - 
     - Divider clock mux and leaf clusters
   * - base4: ungated clusters too; repair with late clusters and shift hold
     - routed, repaired, GDS; whole sign-off run
     - +0.137 at ss in sign-off
     - 0
     - +0.045 (sign-off, every mode and corner)
     - 0
     - 0 DRC, LVS clean, 0 antenna; ``SIGNOFF PASS``
     - 307,909 um2 of cells, 50.9% utilization, die 3.055 mm2
     - base4
   * - base5: shift hold margin 0.1 ns at the tree stage
     - routed, repaired; whole sign-off run
     - -0.453 at ss in sign-off
     - -1.05
     - -0.214 (shift, ss)
     - 0
     - LVS clean
     - 
     - base4 (dropped)
   * - eco_a: ECO A on base4
     - patched, routed, GDS; whole sign-off run
     - +0.134 at ss in sign-off
     - 0
     - +0.043
     - 0
     - 0 DRC, LVS clean; 205 cells added, none moved; electrical open
     - 309,240 um2 of cells
     - ECO A and ECO B databases
   * - eco_ab: ECO B on eco_a
     - patched, routed, GDS; whole sign-off run
     - -1.223 at ss in sign-off (4 endpoints)
     - -2.04
     - +0.043
     - 0
     - 0 DRC, LVS clean; 251 cells added, none moved; ``SIGNOFF OPEN``
     - 310,660 um2 of cells
     - ECO A and ECO B databases
   * - clean1: make signoff at 1248e87, small trees rebuilt by halving
     - routed, repaired; whole sign-off run
     - -0.909 at ss in sign-off (3 endpoints)
     - -1.26
     - -0.412 (func, tt)
     - 0
     - 0 DRC, LVS clean; port skew 0.646 ns over 0.5
     - 313,880 um2 of cells
     - Clock tree: small trees rebuilt by halving
   * - clean2: clock split ahead of the repair (0d72567)
     - repaired; whole sign-off run
     - -0.075 at ss in sign-off (2 endpoints)
     - -0.09
     - -0.157 (func, tt)
     - 0
     - clocks pass
     - 313,640 um2 of cells
     - Clock tree: small trees rebuilt by halving
   * - clean3: repair setup margin 0.5 ns
     - repair stopped (GRT-0703)
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree: small trees rebuilt by halving
   * - clean4: functional hold pass, margin 0.3 ns (704616a)
     - repaired; whole sign-off run with --record
     - -0.074 at ss in sign-off (2 endpoints)
     - -0.09
     - passes, every mode and corner
     - 0
     - 0 DRC, LVS clean; clocks pass
     - 313,650 um2 of cells
     - Clock tree: small trees rebuilt by halving
   * - base: setup finish on clean4 (e544556)
     - base database, GDS; whole sign-off run in make signoff
     - +0.131 at ss in sign-off
     - 0
     - +0.058 (every mode and corner)
     - 0
     - 0 DRC, LVS clean; ``SIGNOFF PASS``
     - 313,660 um2 of cells, 51.0% utilization
     - make signoff from a clean checkout
   * - eco_a: ECO A on base, new placement and repair stage
     - patched, routed, repaired, GDS; whole sign-off run
     - +0.138 at ss in sign-off
     - 0
     - +0.057
     - 0
     - 0 DRC, LVS clean; 208 cells added, none moved
     - 314,840 um2 of cells
     - make signoff from a clean checkout; ECO repair on extracted parasitics
   * - eco_ab: ECO B on eco_a, parallel-prefix incrementer
     - patched, routed, repaired, GDS; whole sign-off run
     - +0.138 at ss in sign-off
     - 0
     - +0.057
     - 0
     - 0 DRC, LVS clean; 269 cells added, none moved
     - 316,420 um2 of cells
     - make signoff from a clean checkout; ECO repair on extracted parasitics
   * - 1.1 tree, run 1: four-way tree, clkbuf_16 bottom nodes, upper nets split from 0.22 ns (e255c37)
     - routed, balanced after routing; stopped in the repair
     - 
     - 
     - 
     - 0
     - 0 DRC after routing
     - 
     - Clock tree and power, release 1.1 (skew 0.241 ns after the post-route balance; 57.65 mW, clock network 5.74 mW)
   * - 1.1 tree, run 3: clkbuf_8 bottom nodes, one split limit, leaves sized both ways (0b1996b)
     - base, ECO A, ECO B; whole sign-off runs with --record
     - +0.210 at ss in sign-off (base)
     - 0
     - +0.053 (base)
     - 0
     - 0 DRC, LVS clean; clock pin slew at tt failed (599 pins over 150 ps)
     - 313,113 um2 of cells; 56.00 mW
     - Clock tree and power, release 1.1 (records of the three databases)
   * - 1.1 tree, run 4: leaves never weakened, split from 0.20 ns (bddd7fd, from an empty build/)
     - base; whole sign-off run; stopped in the ECOs
     - +0.368 at ss in sign-off
     - 0
     - +0.041 (every mode and corner)
     - 0
     - 0 DRC, LVS clean; clocks pass; failed only the commit's pending power rows and release 1.0 records
     - 312,855 um2 of cells, 54,130 placed, 51.0% utilization; 56.50 mW
     - Clock tree and power, release 1.1
   * - release 1.1: base (95034d2, from an empty build/)
     - base database, GDS; whole sign-off run and --release
     - +0.368 at ss in sign-off
     - 0
     - +0.041 (every mode and corner)
     - 0
     - 0 DRC, LVS clean; ``SIGNOFF PASS``
     - 312,855 um2 of cells, 54,130 placed, 51.0%; 56.50 mW
     - Release 1.1
   * - release 1.1: eco_a
     - patched, routed, repaired, GDS; whole sign-off run and --release
     - +0.368 at ss in sign-off
     - 0
     - +0.042
     - 0
     - 0 DRC, LVS clean; 206 cells added, none moved; ``SIGNOFF PASS``
     - 314,024 um2 of cells; 56.54 mW
     - Release 1.1
   * - release 1.1: eco_ab
     - patched, routed, repaired, GDS; whole sign-off run and --release
     - +0.126 at ss in sign-off
     - 0
     - +0.041
     - 0
     - 0 DRC, LVS clean; 269 cells added, none moved; ``SIGNOFF PASS``
     - 315,609 um2 of cells; 56.56 mW
     - Release 1.1
   * - 1.2 trial: base with the first spare pool
     - repaired base; whole sign-off run
     - +0.113 at ss in sign-off
     - 0
     - +0.050
     - 0
     - 0 DRC, LVS clean; electrical (one scan output at 1.547 ns, 106 fF) and record failed
     - 335,582 um2 of cells, 56,696 placed; 56.72 mW
     - Spare pool and metal-only ECO B, release 1.2 runs
   * - 1.2 trial: metal-only ECO B, attempt 1
     - spares taken, scratch route
     - -4.36 at ss on the ECO stage's estimate
     - 
     - 
     - 
     - 10 shorts and spacing errors left after 64 router iterations
     - 269 spares
     - Spare pool and metal-only ECO B, release 1.2 runs
   * - 1.2 dev: base
     - base database, GDS; whole sign-off run, then --record
     - +0.106 at ss in sign-off
     - 0
     - +0.052
     - 0
     - 0 DRC, LVS clean; ``SIGNOFF PASS`` with --record
     - 345,325 um2 of cells, 58,410 placed, 52.1%; 56.77 mW
     - Spare pool and metal-only ECO B, release 1.2 runs
   * - 1.2 dev: eco_a (second run)
     - patched, routed, repaired, GDS; sign-off with --record
     - +0.105 at ss in sign-off
     - 0
     - +0.053
     - 0
     - 0 DRC, LVS clean; 207 cells added, none moved; ``SIGNOFF PASS``
     - 346,521 um2 of cells; 56.81 mW
     - Spare pool and metal-only ECO B, release 1.2 runs
   * - 1.2 dev: eco_ab, ordinary (second run)
     - patched, routed, repaired, GDS; sign-off with --record
     - +0.104 at ss in sign-off
     - 0
     - +0.053
     - 0
     - 0 DRC, LVS clean; 270 cells added, none moved; ``SIGNOFF PASS``
     - 348,114 um2 of cells; 56.84 mW
     - Spare pool and metal-only ECO B, release 1.2 runs
   * - 1.2 dev: metal-only ECO B, attempt 2
     - spares taken, scratch route stopped
     - -0.24 at ss on the ECO stage's estimate
     - 
     - 
     - 
     - 61 violations left after 39 router iterations
     - 269 spares
     - Spare pool and metal-only ECO B, release 1.2 runs
   * - 1.2 dev: metal-only ECO B, attempt 3 (trial, 4 threads)
     - spares taken, scratch route capped at 40 iterations
     - +0.105 at ss on the ECO stage's estimate
     - 
     - 
     - 
     - 31 violations left at the cap
     - 270 spares
     - Spare pool and metal-only ECO B, release 1.2 runs
   * - 1.2 dev: finer clock balance (36c4ebd)
     - repaired base with 136 leaves made smaller; whole sign-off run
     - +0.130 at ss in sign-off
     - 0
     - +0.050
     - 0
     - word clock skew 0.230 ns; clocks failed (293 ps of clock pin slew at tt, 487 pins over 150 ps)
     - 344,693 um2 of cells; 56.52 mW
     - Spare pool and metal-only ECO B, release 1.2 runs
   * - release 1.2, first run: base (18b027a, from an empty build/)
     - base database, GDS; whole sign-off run, --release and --record
     - +0.106 at ss in sign-off
     - 0
     - +0.052 (every mode and corner)
     - 0
     - 0 DRC, LVS clean; ``SIGNOFF PASS``; skew 0.250 ns
     - 345,325 um2 of cells, 58,410 placed, 52.1%; 56.77 mW
     - Release 1.2
   * - release 1.2, first run: eco_a
     - patched, routed, repaired, GDS; whole sign-off run, --release and --record
     - +0.105 at ss in sign-off
     - 0
     - +0.053
     - 0
     - 0 DRC, LVS clean; 207 cells added, none moved, no spare taken; ``SIGNOFF PASS``; skew 0.253 ns (missed)
     - 346,521 um2 of cells; 56.81 mW
     - Release 1.2
   * - release 1.2, first run: eco_ab, ordinary ECO B
     - patched, routed, repaired, GDS; whole sign-off run, --release and --record
     - +0.104 at ss in sign-off
     - 0
     - +0.053
     - 0
     - 0 DRC, LVS clean; 270 cells added, none moved, no spare taken; ``SIGNOFF PASS``; skew 0.258 ns (missed)
     - 348,114 um2 of cells; 56.84 mW
     - Release 1.2
   * - release 1.2, first run: metal-only ECO B, attempt 3
     - spares taken, scratch route capped at 40 iterations (8 threads, 36 minutes)
     - +0.105 at ss on the ECO stage's estimate
     - 
     - 
     - 
     - 31 violations left at the cap (18 shorts, 13 spacing), 30 in channel 1's loop island; no database
     - 270 spares
     - Release 1.2
   * - 1.2 trial: clock trim on a copy of the first run's base (``flow/clock_trim.tcl`` of b6bd0ca)
     - two pads sized, changed nets routed again; sign-off parasitics and clock check only
     - 
     - 
     - 
     - 
     - word clock skew 0.229 ns (0.250 before)
     - 
     - Release 1.2
   * - release 1.2: base (b6bd0ca, from an empty build/)
     - base database, GDS; whole sign-off run, --release and --record
     - +0.106 at ss in sign-off
     - 0
     - +0.052 (every mode and corner)
     - 0
     - 0 DRC, LVS clean; ``SIGNOFF PASS``; skew 0.229 ns
     - 345,326 um2 of cells, 58,410 placed, 52.1%; 56.77 mW
     - Release 1.2
   * - release 1.2: eco_a
     - patched, routed, repaired, GDS; whole sign-off run, --release and --record
     - +0.105 at ss in sign-off
     - 0
     - +0.053
     - 0
     - 0 DRC, LVS clean; 207 cells added, none moved, no spare taken; ``SIGNOFF PASS``; skew 0.233 ns
     - 346,522 um2 of cells; 56.81 mW
     - Release 1.2
   * - release 1.2: eco_ab, ordinary ECO B
     - patched, routed, repaired, GDS; whole sign-off run, --release and --record
     - +0.103 at ss in sign-off
     - 0
     - +0.053
     - 0
     - 0 DRC, LVS clean; 270 cells added, none moved, no spare taken; ``SIGNOFF PASS``; skew 0.237 ns
     - 348,115 um2 of cells; 56.84 mW
     - Release 1.2
   * - clock power: release 1.2 base rebuilt at d3c576d, release 1.1 base at 95034d2
     - base database; sign-off's parasitics and power alone
     - 
     - 
     - 
     - 
     - 
     - 56.774 and 56.495 mW, clock network 4.776 and 4.507 mW
     - Clock network power, release 1.2
   * - clock power: split rounds with a timing update (tree stage on the placed release 1.2 base)
     - tree stage
     - 
     - 
     - 
     - 
     - 
     - 400 clock cells against 457, ``cfg_clk`` skew 0.120 against 0.212 ns on the estimate
     - Clock network power, release 1.2
   * - clock power: whole run with the split rounds fixed, from an empty build/ (stopped in ECO A's sign-off)
     - base database, GDS; base sign-off
     - +0.188 at ss in sign-off
     - 0
     - +0.048
     - 0
     - 0 DRC, LVS clean; ``SIGNOFF FAIL`` on slew (2 SRAM data pins at 1.75 ns), 28 checks passed; word clock skew 0.256 ns, missed
     - 339,803 um2 of cells, 58,463 placed; 56.505 mW, clock network 4.578 mW
     - Clock network power, release 1.2

[1] Read in the placing session, which gave stale figures (see the record on stale slack); the database itself was not read again before the next run replaced it.

Runtimes on 8 threads: synthesis 35 to 55 s, floorplan to scan replacement 15 s, global placement 2.5 to 3.5 min, placement with repair 1.5 to 5 min, the whole ``make place`` from a clean build 4.5 to 10.5 min.
The RTL changed three times during these runs, which moved the synthesized size from 68,011 to 62,736 cells.
The last run is the committed flow on the last RTL edit: 62,736 synthesized cells and 64,195 placed (23,070 taps apart), 49.8% utilization of the core with the macros and taps, two failing endpoints (-0.010 ns, TNS -0.017 ns), 4 slew and 6 capacitance violations, and 4.22 ns of setup slack into the E5 sums.
The biquad output register keeps only 0.004 ns of the 1.0 ns that ECO B needs.
The global route estimate was not repeated on this database.
