==========================
Waiuku-JIG interface notes
==========================

The block has a control port (AXI4-Lite on the forwarded configuration clock), a pattern sequencer input on the word clock, and two delay-line outputs on the word clock.
Numbers that a testbench needs are given here once; the arithmetic behind the output words is in the block specification.

Ports
=====

``NTONES`` is the number of tones per channel (1 to 3).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock and budget
   * - ``clk``
     - in
     - 1
     - west
     - word clock, 12.121 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous, word-domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - west
     - asynchronous, configuration-domain and AXI4-Lite reset, active low
   * - ``cfg_clk_o``
     - out
     - 1
     - west
     - ``cfg_clk`` forwarded, 24.242 ns; ACLK of the AXI4-Lite master
   * - ``axi_awvalid``, ``axi_awaddr[15:0]``, ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bready``, ``axi_arvalid``, ``axi_araddr[15:0]``, ``axi_rready``
     - in
     - 1, 16, 1, 32, 4, 1, 1, 16, 1
     - west
     - ``cfg_clk_o``, 12.121 ns input delay
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp[1:0]``, ``axi_arready``, ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out
     - 1, 1, 1, 2, 1, 1, 32, 2
     - west
     - ``cfg_clk_o``, 12.121 ns output delay
   * - ``seq_frame``
     - in
     - 1
     - west
     - ``clk``, 5.5 ns input delay
   * - ``seq_restart``
     - in
     - 2 x ``NTONES``
     - west
     - ``clk``, 5.5 ns; bit ``c*NTONES + t`` restarts tone t of channel c
   * - ``dl_ch0_data``, ``dl_ch1_data``
     - out
     - 32 each
     - east
     - ``clk``, 4.849 ns output delay; code 0 word in 15:0, code 1 word in 31:16
   * - ``dl_ch0_valid``, ``dl_ch1_valid``
     - out
     - 1 each
     - east
     - ``clk``, as ``dl_chN_data``
   * - ``test_mode``
     - in
     - 1
     - west
     - static; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - west
     - static in functional use (0); scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - west
     - ``clk`` in the shift mode; ``scan_in`` is ignored while ``scan_en`` is 0

Channel 0's ``dl_`` pins are on the upper half of the east edge and channel 1's on the lower half.

Sequencer input
===============

``seq_frame`` and ``seq_restart`` are sampled on every word clock edge.
Tone t of channel c restarts when ``seq_frame`` and bit ``c*NTONES + t`` of ``seq_restart`` are high in the same word clock.
A restart bit without ``seq_frame`` does nothing.
The first restarted word is on ``dl_chC_data`` 9 word clocks after the word clock in which ``seq_frame`` was high, on both channels.
A restart of a channel that is off is ignored, because the channel's start loads every phase anyway.
A restart of a tone that is on but disabled restarts its phase; the tone still adds nothing until it is enabled.
Restarts in consecutive word clocks each take effect: the phase is loaded from ``START`` in both words.

Delay-line outputs
==================

``dl_chN_valid`` is high in every word clock while the channel runs, so each channel gives two codes every word clock with no stall.
``dl_chN_data`` is zero whenever ``dl_chN_valid`` is low.
When ``ON`` is written to 1 at ``cfg_clk`` edge c, ``dl_chN_valid`` rises after word clock edge c + 9.
When ``ON`` is written to 0 at edge c, the words in flight are dropped and ``dl_chN_valid`` falls after word clock edge c + 2.

AXI4-Lite slave
===============

The slave handles one write and one read at a time, independently.

* ``axi_awready`` is high while no write address is held and no write response is pending, and ``axi_wready`` likewise for write data. AW and W may arrive in either order or together, and neither is accepted twice for one write.
* Both readies rise again at the edge at which the B handshake completes, and ``axi_arready`` at the edge at which the R handshake completes.
* A register write takes effect at the ``cfg_clk_o`` edge at which the later of AW and W is accepted, and ``axi_bvalid`` rises at that edge.
* A table write is performed after both are accepted, as described below, and ``axi_bvalid`` rises at the ``cfg_clk_o`` edge that ends the cycle in which port 0 is driven. On a stopped channel port 0 is driven in the ``cfg_clk`` cycle after the later accept, so ``axi_bvalid`` rises one ``cfg_clk`` edge after it.
* Every write answered SLVERR raises ``axi_bvalid`` at the edge of the later accept.
* ``axi_arready`` is high while no read response is pending. ``axi_rdata`` is taken at the edge at which AR is accepted, and ``axi_rvalid`` rises at that edge.
* ``axi_bvalid`` and ``axi_rvalid`` stay high until the master takes them.
* ``axi_bresp`` and ``axi_rresp`` are OKAY (0) or SLVERR (2). ``axi_rdata`` is 0 with SLVERR.

While the configuration-domain reset is asserted, every AXI4-Lite ready and valid output is low.
A word-domain reset alone has no effect on the slave.

The master must drive its VALID outputs low while ``cfg_rst_n`` is low without waiting for a clock edge, as the AXI reset rule requires, because ``cfg_clk_o`` is stopped during a combined reset.
A master whose reset needs an ACLK edge must hold ``cfg_rst_n`` low until the second ``cfg_clk_o`` rising edge after a combined reset.

Address map
===========

Addresses are byte addresses; every register is 32 bits wide and word aligned (``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored).
Byte strobes are honoured on every register and table.
Channel c's registers start at 0x0100 + 0x0100 c and its tables at 0x4000 + 0x2000 c.
Any address not listed answers SLVERR, and a write to it changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4A49471N
     - 31:8 0x4A4947, 7:4 version 1, 3:0 ``NTONES``
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit c: channel c active (``on_w`` or any valid flag set), sampled on the word clock edge in the middle of each ``cfg_clk`` cycle, so a read accepted at ``cfg_clk`` edge k returns the state after word clock edge k - 2
   * - ch + 0x00
     - ``CTRL``
     - RW
     - 0
     - 0 ``ON``; 1 ``NOISE_EN``; 2 ``DITHER``, RW (ECO A; on the base reserved, reads 0); 6:4 ``TONE_EN`` (bit 4 + t for tone t; bits for t >= ``NTONES`` read 0)
   * - ch + 0x04
     - ``NOISE_SCALE``
     - RW
     - 0
     - 15:0 unsigned
   * - ch + 0x08, 0x0C, 0x10
     - ``B0``, ``B1``, ``B2``
     - RW
     - 0x400, 0, 0
     - 11:0 signed, 10 fraction bits
   * - ch + 0x14, 0x18
     - ``A1``, ``A2``
     - RW
     - 0
     - 11:0 signed, 10 fraction bits
   * - ch + 0x20 to 0x2C
     - ``SEED0`` to ``SEED3``
     - RW
     - 0x075BCD15, 0x159A55E5, 0x1F123BB5, 0x05491333
     - xorshift x, y, z, w
   * - ch + 0x40 + 0x10 t
     - ``INC``
     - RW
     - 0
     - phase increment of tone t
   * - ch + 0x44 + 0x10 t
     - ``START``
     - RW
     - 0
     - start and restart phase of tone t
   * - ch + 0x48 + 0x10 t
     - ``AMP``
     - RW
     - 0
     - 15:0 unsigned amplitude of tone t

Bits not listed read 0 and ignore writes.
Tone registers of t >= ``NTONES`` are not mapped.
``ID`` and ``STATUS`` answer a write with SLVERR.

When the datapath uses a register
---------------------------------

A register is read by the datapath directly on the word clock.
A value written at ``cfg_clk`` edge k is used from the next word clock edge after k.
``INC`` and ``START`` are used at E1, ``TONE_EN`` at E1 (it travels with the word), ``AMP`` at E4, ``DITHER`` at E5, ``NOISE_SCALE``, ``B0`` to ``B2``, ``A2`` and ``A1`` at the noise stage that uses them, and ``NOISE_EN`` at the edge that loads the biquad output register.
The seed registers are read only at the start edge.
In word terms, a write used from word w (accepted at the ``cfg_clk`` edge t0 + w - 1, where t0 is the start edge) affects words from w on for ``INC``, ``START``, ``TONE_EN`` and ``NOISE_SCALE``, from w - 1 for ``B0`` to ``B2``, from w - 2 for ``A2``, from w - 3 for ``A1``, ``NOISE_EN`` and ``AMP``, and from w - 4 for ``DITHER``, because those stages are nearer the end of the pipeline.
Software changes ``INC``, ``START``, ``AMP``, the coefficients and the seeds while the channel is off; a change while it runs takes effect word by word as above.

Table windows
=============

.. list-table::
   :header-rows: 1

   * - Window
     - Entries
     - Data
   * - ch tables + 0x0000 to 0x0FFF
     - 1,024 linearizer words, entry i at 4 i
     - 15:0 delay-line word; strobe 0 writes the low byte SRAM, strobe 1 the high byte
   * - ch tables + 0x1000 to 0x13FF
     - 256 entries of sine SRAM A (tones 0 and 1)
     - 15:0 sine, 31:16 slope
   * - ch tables + 0x1400 to 0x17FF
     - 256 entries of sine SRAM B (tone 2), only with ``NTONES`` = 3
     - as above

Tables are written through port 0 of their SRAMs and cannot be read over AXI4-Lite; a read answers SLVERR.

* A table write while the channel's ``ON`` bit is 1 answers SLVERR and writes nothing.
* With ``ON`` at 0 the write waits until the channel has stopped (the ``STATUS`` sample of the channel is 0), then drives port 0 for one ``cfg_clk`` cycle, and answers OKAY. Because the write that clears ``ON`` must complete first, a channel has always stopped by the time the next write is accepted, and the wait is a safeguard that no legal sequence reaches.
* The SRAM contents are not reset by either reset, and a table write is not held off by a word-domain reset.
* A configuration reset asserted while port 0 is being driven leaves the entry either unchanged or written; the response is dropped.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read of the same register accepted at the same ``cfg_clk`` edge
     - The read returns the value from before the write.
   * - A write and a read of the same table word in the same cycle
     - The read answers SLVERR; the write proceeds as any table write.
   * - A table write while its channel runs
     - SLVERR, no write.
   * - A table write just after ``ON`` is cleared
     - The write waits for the channel to stop, so no in-flight word reads a half-written table.
   * - A register write and ``seq_frame`` in the same word clock
     - A restart uses ``START`` as it was before the word clock edge that loads the phase; a value written at that ``cfg_clk`` edge is used from the next word.
   * - Two restarts in consecutive word clocks
     - Both words take ``START``.
   * - A restart of a disabled tone
     - Its phase is restarted; it adds nothing until enabled.
   * - ``ON`` written to 1 and ``seq_frame`` in the same word clock
     - The start loads every phase from ``START``; the restart is ignored if it falls before the start edge.
