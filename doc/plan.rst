=================================
Waiuku-JIG block specification
=================================

Waiuku-JIG is the dual-channel jitter synthesizer of the BERT pattern generator's timing ASIC.
Each channel sums ``NTONES`` tones (one as built) and shaped Gaussian noise, turns the sum into two 10-bit phase codes per word clock with a second-order error-feedback modulator, and maps each code through a table to a 16-bit delay-line control word.
Both channels run at the 82.5 MHz word clock (the 10.56 Gb/s line rate over 128-bit words) with no stall.
The block is built flat in sky130hd as one level, ``jig_top``, with six SRAM macros.

What is seen at the ports and registers is specified in the interface notes (``doc/interface.rst``).
This document gives the arithmetic, the pipeline, clocking and resets, the floorplan and the derived budgets.

Sizing
======

``NTONES`` sets the tones per channel (1 to 3).
Throughput does not depend on it.
With ``NTONES`` = 3 each channel has a second sine SRAM, so the macro count is six with two tones and eight with three.
The value is the one that comes nearest to 38,000 placed cells.
The first synthesis gave 52,800, 68,000 and 83,200 cells for one, two and three tones (about 50,000, 64,000 and 79,000 placed), so the block is built with ``NTONES`` = 1.
Each channel then has one tone, and port 1 of its sine SRAM is unused (its select is held inactive).
The run records give the figures and the synthesis script that sets them.

Datapath
========

All arithmetic is two's complement unless a field is called unsigned.
``floor(a / 2^k)`` is an arithmetic right shift.
``clamp(a, lo, hi)`` saturates.
No intermediate result overflows at the widths given.

Tone
----

Each tone has a 32-bit phase register ``P``, a 32-bit increment ``INC``, a 32-bit start phase ``START`` and a 16-bit unsigned amplitude ``AMP``.
At the E1 edge of every word the phase register takes

``P_next = START`` when the channel starts or the tone is restarted, else ``P + INC`` (modulo 2^32).

The quarter-wave fold takes ``P_next``:

* ``q = P_next[31:30]`` is the quadrant.
* ``F = P_next[29:0]`` for even quadrants and ``~P_next[29:0]`` for odd ones.
* ``idx = F[29:22]`` addresses the sine table and ``frac = F[21:12]`` is the 10-bit interpolation fraction.

A sine table entry holds the unsigned sine in bits 15:0 and the unsigned slope in bits 31:16.
The table contents belong to software; the usual load is ``sine[i] = round(65535 sin(pi i / 512))`` and ``slope[i] = sine[i+1] - sine[i]`` with ``sine[256] = 65535``.

* Interpolation: ``mag = min(65535, sine + floor(slope * frac / 2^10))``.
* Sign: ``value = -mag`` for quadrants 2 and 3, else ``mag`` (17 bits).
* Amplitude: ``tone = floor(value * AMP / 2^17)``, which lies in [-32768, 32767] (in [-32767, 32766] with the usual table, whose interpolated value peaks at 65534).
* A tone whose enable bit was 0 when its word passed E1 contributes 0.

The phase accumulator runs while the channel runs, whether or not the tone is enabled, so a tone that is enabled later is in step with its restarts.

Noise
-----

The generator is Marsaglia's xorshift128 on the state ``(x, y, z, w)`` of four 32-bit words.
One step is

``t = x ^ (x << 11)``, then ``(x, y, z, w) = (y, z, w, w ^ (w >> 19) ^ t ^ (t >> 8))``.

Four steps are taken every word clock.
Their four new ``w`` words (``w1`` to ``w4``) are the uniform words, and after the four steps the state is ``(w1, w2, w3, w4)``.
At the first edge after the start edge the state takes ``(w1, w2, w3, w4)`` of the seed and ``S`` takes the sum of the same four words, so the seed itself is never summed.

* Sum: ``S`` is the sum of the upper halves ``w_k[31:16]``, each read as a signed 16-bit number (18 bits).
* Scale: ``U = floor(S * SCALE / 2^18)`` with ``SCALE`` unsigned 16-bit, so ``U`` lies in [-32768, 32767].

At channel start the state is loaded from the seed registers.
An all-zero seed would stop the generator, so when all four seed registers are 0 the seed is replaced by the default seed (x = 0x075BCD15, y = 0x159A55E5, z = 0x1F123BB5, w = 0x05491333).

Biquad
------

The shaping filter has 12-bit coefficients ``B0``, ``B1``, ``B2``, ``A1``, ``A2`` with 10 fraction bits (range -2 to +2 - 2^-10) and a 16-bit state.
The recursion is

``s[k] = clamp(floor((f[k-2] - A2 s[k-2] - A1 s[k-1]) / 2^10), -32768, 32767)``,

with ``f = B0 U + B1 u1 + B2 u2``, where ``u1`` and ``u2`` are the two previous values of ``U``.
The state is truncated and saturated, and there is no other rounding rule in the loop.
The filter output to the modulator is the same truncated and saturated value, taken into an output register of its own, which reads 0 while ``NOISE_EN`` is clear.
The noise path, the biquad state included, runs whether or not ``NOISE_EN`` is set.
With ``A1`` = -1997 and ``A2`` = 983 (-1.95 and 0.96) and full-scale noise the accumulator exceeds the state's range, and both the state and the output saturate.

The filter is pipelined so that the loop holds one 16x12 product, one addition, truncation and saturation.
At each word clock edge:

* ``f <= B0 U + B1 u1 + B2 u2``, ``u1 <= U``, ``u2 <= u1``
* ``p <= f - A2 s``
* ``s <= clamp(floor((p - A1 s) / 2^10))`` and ``out <= NOISE_EN ? clamp(floor((p - A1 s) / 2^10)) : 0``

Sum
---

At E5 the channel adds its tones and the biquad output into the 18-bit sum ``x``.
With at most three tones and the noise, each in [-32768, 32767], the sum lies in [-131072, 131068], so it needs no saturation, and the two later one-LSB terms (0 or 1 each) still fit below 131071.

Modulator
---------

The modulator makes two codes from each ``x`` with a second-order error-feedback loop whose 8-bit residuals ``r1`` and ``r2`` are unsigned:

* ``va = x + 2 r1 - r2``, ``code0 = clamp(floor(va / 2^8), -512, 511)``, ``ra = va mod 2^8``
* ``vb = x + 2 ra - r1``, ``code1 = clamp(floor(vb / 2^8), -512, 511)``, ``rb = vb mod 2^8``
* then ``r2 <= ra`` and ``r1 <= rb``

Saturation of a code does not change its residual.
The residuals are set to 0 at every edge at which the word at E5 is not valid (``v5`` is 0), so the first word after a start sees zero residuals.
With two tones or fewer ``|x|`` stays below 98,303, so codes stay within about +-385 and saturate only with three tones.
Only the 8-bit residual recursion is in the loop; the 20-bit sums that give the codes feed forward from the residual registers.

Linearizer
----------

Each code addresses a 1,024-entry table of 16-bit delay-line control words at ``code + 512``.
The table is two 1024x8 SRAMs (low and high byte).
Code 0 reads port 0 of both and code 1 reads port 1 of both.
The output register of a channel holds code 0's word in bits 15:0 and code 1's word in bits 31:16.

Pipeline
========

Every stage advances every word clock.
Edges are named by the stage that they load.

.. list-table::
   :header-rows: 1

   * - Edge
     - Tone path
     - Noise path
   * - E0
     - ``seq_frame`` and ``seq_restart`` registered
     -
   * - E1
     - ``P`` loaded; sine SRAM latches ``idx``; ``q`` and ``frac`` registered
     - xorshift state (seed at start)
   * - E1 + half
     - SRAM read data valid after the falling edge
     -
   * - E2
     - sine and slope registered beside the SRAM
     - ``S``
   * - E3
     - ``mag`` and sign
     - ``U``
   * - E4
     - tone product
     - ``f``, ``u1``, ``u2``
   * - E5
     - sum ``x`` of tones and the biquad output register
     - ``p``
   * - E6
     - codes and residuals
     - ``s`` and biquad output
   * - E7
     - linearizer SRAMs latch the codes
     -
   * - E8
     - output registers at the linearizer data pins drive ``dl_*``
     -

The noise columns name the edges after the start edge at which the noise stages are first loaded.
The noise path runs continuously and joins the tone path at E5, so the word whose E5 edge is the start edge plus 4 takes the biquad output register as it stood after the start edge plus 3.
The first noise that is not zero reaches the word with index 2 after a start.

A restarted tone takes ``START`` at the E1 edge that follows the E0 edge at which ``seq_frame`` and its ``seq_restart`` bit were both high.
The latency at the pins, from the word clock in which ``seq_frame`` is high to the word clock in which the first restarted word is on ``dl_*``, is 9 word clocks on both channels and on every restart.
The limit is 10.

Channel start and stop
======================

``run`` is the channel's ``ON`` bit, forced to 0 while the configuration-domain reset is asserted.
It is registered on the word clock as ``on_w``.

* The start edge is the first word clock edge at which ``on_w`` is 1 and the E1 valid flag is 0.
  At the start edge every phase register takes its ``START``, the xorshift state takes the seed, and the noise and biquad registers (``S``, ``U``, ``f``, ``u1``, ``u2``, ``p``, ``s``, output) are cleared.
  That word is word 0, and its E1 is the start edge.
* The valid flags ``v1`` to ``v8`` follow the word from E1 to E8 while ``on_w`` is 1.
  When ``on_w`` is 0 at an edge, every flag is cleared at that edge, so the words in flight are dropped.
* ``dl_chN_valid`` is ``v8``; ``dl_chN_data`` is zero while it is low.

Counting from the ``cfg_clk`` edge at which the ``ON`` bit is written as edge c:

* ``on_w`` is 1 after word clock edge c + 1 and the start edge is c + 2.
* ``dl_chN_valid`` rises after edge c + 9 with word 0.
* After ``ON`` is cleared at edge c, ``dl_chN_valid`` falls after edge c + 2.

The tables of a channel can be written only when ``ON`` is 0, ``on_w`` is 0 and no valid flag is set, which is two word clocks after ``ON`` is cleared.

Clocks
======

``clk`` is the 82.5 MHz word clock (12.121 ns) and drives the whole block.
A divide-by-two register in ``jig_clkgen`` makes ``cfg_clk`` (24.242 ns), which runs the AXI4-Lite slave and the configuration registers and is forwarded at ``cfg_clk_o``.
The external AXI4-Lite master runs on ``cfg_clk_o``, and the AXI4-Lite budgets count from that pin.
``cfg_clk`` and ``clk`` are synchronous: paths between them are timed as single-cycle paths on the word clock, and no synchronizer sits between them.

In ``test_mode`` a clock mux puts ``clk`` on the ``cfg_clk`` tree, so scan shift runs on one clock and needs no lockup latches.
The divider itself is clocked through a second clock mux whose two inputs both carry ``clk``.
The clock tree takes the functional input at the root, so that ``cfg_clk`` starts early, and the test input at a leaf.
The divider is a scan flop, and in shift it is then clocked at the depth of the registers of its chain instead of at the root, about 2.4 ns ahead of them at ss.
A test input taken from the ``cfg_clk`` tree would close a loop through the divider, which the timer cuts on the ``cfg_clk`` path itself.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind ``jig_clock_gate``) stop the datapath of a channel that is off and the tone registers after E1 of a tone that is off.
The test enable of each gate is ``scan_en``.

* Channel gate enable: the word reset or ``on_w``.
* Tone gate enable: the word reset, or ``on_w`` with the tone's enable set at any stage from E1 to E4.
  The gate stays open until the zero product of a disabled tone has been registered.

SRAM clock pins, the valid flags, ``on_w``, the seq registers and the output registers are on the ungated word clock.

Resets
======

``rst_n`` resets the word domain and ``cfg_rst_n`` the configuration domain, which includes the AXI4-Lite slave.
``cfg_rst_n`` is the AXI4-Lite interface reset of both the master and the slave.
Each is asserted asynchronously and released through a two-stage synchronizer of its own clock (``jig_reset_sync``), and is used synchronously by every flop behind it.
``test_mode`` forces both synchronized resets inactive.

``rst_n`` alone
   Clears the datapath of both channels, ``on_w``, the valid flags and the seq registers, so ``dl_*_valid`` falls and ``seq_*`` is ignored.
   Configuration registers keep their values and the AXI4-Lite port stays usable, because nothing behind it is in the word domain: tables are written from configuration-domain registers.
   After release a channel whose ``ON`` bit is set starts again.
   With edge 1 the first ``clk`` edge at which ``rst_n`` is high, the reset ends after edge 2, ``on_w`` is 1 after edge 3, the start edge is 4 and ``dl_*_valid`` rises after edge 11.

``cfg_rst_n`` alone
   Returns every configuration register to its default, which clears every ``ON`` bit and stops both channels.
   While it is asserted the AXI4-Lite ready and valid outputs are held low, with no register between the synchronized reset and the pins, so no handshake completes; a transfer caught by the reset is dropped by both sides.

Both together
   The divide-by-two register is cleared only while both resets are asserted, through both resets synchronized on ``clk``.
   A reset of one domain alone never moves the ``cfg_clk`` phase.
   While both are asserted ``cfg_clk`` is stopped low.
   The word domain treats every channel as off while the configuration-domain reset is asserted, so a stale or random ``ON`` bit can never start a channel before ``cfg_clk`` has cleared it.

Edges after a combined reset
----------------------------

Let edge 1 be the first ``clk`` rising edge at which both reset pins are high and meet recovery.

* The word-domain reset ends after edge 2.
* The divider is held cleared at edge 2 and ``cfg_clk_o`` first rises on edge 3.
* The configuration registers are cleared at edge 3 (the first ``cfg_clk`` edge) and the configuration-domain reset ends after edge 5.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What sets it
   * - ``rst_n`` alone
     - 24.242 ns (2 word clocks)
     - two synchronizer stages, so every word-domain flop and the clock gates' enable latches see at least one edge in reset
   * - ``cfg_rst_n`` alone
     - 48.485 ns (2 ``cfg_clk`` periods)
     - two synchronizer stages on ``cfg_clk``, so that the configuration registers see at least one ``cfg_clk`` edge in reset
   * - both
     - 48.485 ns each, overlapping by at least 24.242 ns
     - the overlap gives the divider clear one ``clk`` edge; the rest as above

Engineering change orders
=========================

Two functional changes follow RTL freeze.
Each is a patch of the frozen RTL, model and testbench, and a script on the routed base database.
The clock tree, macros and pins do not move, each change adds or moves at most 300 cells, and new flops join existing clock leaves and scan chains.
The base keeps 2.5 ns of setup slack at ss on the E5 sum and 1.0 ns into the biquad output register for them.

ECO A: dither
-------------

* ``CTRL`` bit 2 becomes ``DITHER`` (RW, reset 0), written and read like the other ``CTRL`` bits.
* The dither bit ``d`` is bit 0 of the noise state word ``w`` as the state register holds it at the E5 edge, before that edge updates it.
* At E5 the sum becomes ``x = out + tones + (DITHER ? d : 0)``.

The bit enters ahead of quantization in both modulator iterations, because both take the same ``x``, and it stays out of the residual loop.

ECO B: rounding of the biquad output
------------------------------------

* The biquad output becomes ``clamp(round((p - A1 s) / 2^10), -32768, 32767)`` while ``NOISE_EN`` is set, where ``round`` takes the nearest integer and a tie to the even one.
  The state keeps truncation.
* The output register keeps the truncated and saturated value.
  A one-bit register ``round_up``, cleared with it, takes 1 when ``NOISE_EN`` is set, the accumulator ``a = p - A1 s`` lies in the state's range, ``floor(a / 2^10)`` is not 32767, and ``a[9:0]`` is above 512, or equal to 512 with ``a[10]`` set.
* At E5 the sum adds ``round_up``: ``x = (out + round_up) + tones + (DITHER ? d : 0)``, where ``out + round_up`` is formed in 16 bits.

Rounding first and saturating after gives the same result, because ``round_up`` is 0 where the rounded value would leave the range.
For the same reason the 16-bit sum never wraps; it is written that way so that the incrementer that carries ``round_up`` on the routed base is equivalent register by register, from any start state.

Rounding removes the half-LSB mean offset of truncating the output.
The state keeps its truncation, whose offset of about half an LSB a step the loop multiplies by its DC gain ``1024 / (1024 + A1 + A2)``, about 51 LSB with ``A1`` = -1997 and ``A2`` = 983, so that offset still reaches the modulator.

Floorplan
=========

The outline is 1.6:1 (width to height) from 48% starting utilization of the synthesized cells plus the macros.
The RTL is frozen at commit 54e1646, and its synthesis (47,764 cells, 249,399 um2, with 1,194,518 um2 of macros) fixes the outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Die
     - 2,210.76
     - 1,381.76
     - 3.0547
   * - Core
     - 2,193.28
     - 1,370.88
     - 3.0067

The core holds 48.0% at the start.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and ECO A and ECO B are patches of the frozen RTL.

Changes after the freeze
------------------------

Two changes were made after the freeze, one to the RTL for release 1.1 and one to the netlist for release 1.2.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The sine table wrapper takes a parameter ``PORT1_USED``. Where port 1 is unused (both sine SRAMs at ``NTONES`` = 1, the second one at ``NTONES`` = 3), its ``clk1`` and ``csb1`` are tied high and its address is tied to zero.
     - Sign-off's power at tt on the workload was 61.24 mW in release 1.0, of which 48.81 mW came from the SRAMs: 30.00 mW from the 5 mW model of each SRAM and 18.81 mW from the SRAM Liberty's clock-pin energy, about 19 pJ a cycle on every clocked port whether selected or not. The two unused ports cost 3.16 mW.
   * - Release 1.2 adds a pool of spare cells to the netlist in the flow, with no change to the RTL: two clocked scan flops beside each biquad output register before the scan stitch, and groups of spare gates and unclocked flops on a grid after placement (``doc/floorplan.rst``, Spare cells).
     - ECO B belongs to the next stepping, which may change metal only. Without spare cells any change after tapeout needs new base layers.

In the first change the clock is held high, not low, because the macro latches its select on the rising edge and opens the word line while the clock is low.
A port clock held low could leave a row of port 1 open at its power-up select, with its bit lines never precharged, under port 0's table writes.
The unused read data is unloaded, and it is out of timing because the port has no clock, not by an exception.
The frozen RTL stays at 54e1646 for release 1.0, and ECO A and ECO B apply to the changed wrapper unaltered.
