=================================
Scan enable left unbuffered
=================================

The first complete placement (on the RTL before its last edit) ended with 2,161 slew violations and a setup WNS of -0.601 ns:

.. code-block:: text

   worst slack max -0.601
   tns max -21.150
   DRV slew 2161, capacitance 24 violations
   u_channel0/u_linearizer/data_e8[30]$_DFF_P_/SCE    1.50   54.65  -53.15 (VIOLATED)

Every violation was an ``SCE`` pin on ``scan_en``, which drives all 2,138 scan flops and the six clock gates from one port.
The functional SDC holds ``scan_en`` at 0 by case analysis, so ``buffer_ports`` skipped the port and ``repair_design`` left the constant net alone.
A 54 ns transition is harmless in the functional mode, but the net must be buffered for the shift mode, and the tree of buffers must exist before the clock tree is built.

Fix: ``flow/load.tcl`` removes the case analysis on ``scan_en`` after reading the SDC and gives the port a 6.0 ns input delay on ``clk``, as the shift SDC does, so the resizer buffers the net and the ``SCE`` pins are timed endpoints.
Sign-off still holds ``scan_en`` at 0 in the functional mode.

The first attempt at the fix stopped in global placement:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_channel0/g_tone\[1\].u_tone_gate/u_cell/SCE' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The clock gates and the test clock mux had been set dont_touch so that the resizer would leave them as written.
Now only the forwarding buffer (``u_clkgen/u_forward``) is dont_touch, since ``remove_buffers`` would otherwise take it out; the gates and the mux may be resized.

.. list-table::
   :header-rows: 1

   * - After placement
     - Before
     - After
   * - Slew violations
     - 2,161
     - 47
   * - Capacitance violations
     - 24
     - 23
   * - WNS (ns)
     - -0.601
     - -0.459
   * - TNS (ns)
     - -21.15
     - -6.24
   * - Failing endpoints
     - 86
     - 39

The RTL changed between the two runs (67,991 synthesized cells in place of 68,011), so the timing figures are not a clean comparison, only the slew counts are.
The 47 remaining slew violations and 23 capacitance violations were not examined yet.
