=========================
Booth-encoded multipliers
=========================

With the stock synthesis the worst paths after placement ran from the coefficient registers into the biquad's feed-forward sum (``f = B0 U + B1 u1 + B2 u2``), three 16 x 12 products and their sum in one word clock:

.. code-block:: text

   -0.066 reg2reg  43  11.562 u_regs/coefficient[26]$_SDFFE_PP0P_/Q -> u_channel0/u_biquad/forward_f[24]$_SDFF_PP0_/D
   -0.053 reg2reg  44  11.340 u_regs/coefficient[2]$_SDFFE_PP0P_/Q -> u_channel0/u_biquad/forward_f[25]$_SDFF_PP0_/D

Yosys maps a product into a plain array of partial products unless it is told to Booth-encode it.
Radix-4 Booth halves the number of partial products, so the adder tree behind them loses about a level of full adders per product.
We ran the same RTL with ``SYNTH_ARGS`` = -noabc -booth, everything else unchanged.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Synthesized cells
     - Placed cells
     - Cell area placed (um2)
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Biquad output slack (ns)
   * - -noabc
     - 66,807
     - 68,354
     - 362,117
     - -0.066
     - -0.279
     - 7
     - 0.132
   * - -noabc -booth
     - 64,349
     - 65,825
     - 356,208
     - -0.040
     - -0.040
     - 1
     - 0.055

The worst paths now start in several units (noise scale, tone amplitude, biquad coefficients), no longer all in the feed-forward sum, and they are 7 levels shorter.
The gain is small but comes with 2,500 fewer cells, so the flow takes ``-booth``.
Neither run keeps the 1.0 ns that the biquad output register must hold for ECO B; that path is taken up in the run table's notes.
