==========================================
Fence regions at the linearizer data pins
==========================================

The first global placement fenced each linearizer's E8 output registers and their zeroing gates in an exclusive region just outside the halo, in front of the read data pins that feed them (eight regions of 24 cells, about 196 x 11 um each).
The placer stopped at iteration 600 of the first region pass:

.. code-block:: text

   [INFO GPL-0015] Region area:                  2137.920 um^2
   [INFO GPL-0017] Fixed instances area:        17296.589 um^2
   [INFO GPL-0019] Utilization:                    -1.710 %
   ...
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

The placer counts far more fixed area in each region than the region holds (the taps of the whole rows it crosses, it seems), so the region's free area goes negative and the density step divides by it.
The regions were tiny and the density target was not the cause, so we did not try another target.

Fix: the regions were removed from ``flow/macros.tcl``.
After global placement ``flow/global_place.tcl`` moves every cell between a linearizer read data pin and the first register behind it (nand2, inverter, scan flop) to the row just outside the halo, level with the pin, and detailed placement legalizes them there.
In the next run all 64 E8 registers (32 a channel) stood at their pins in the layout picture, the largest legalizing move was 13 um, and the register to ``dl_`` paths kept more than 3.7 ns of slack at the slow corner.

Not checked: whether the placer moves these cells again during timing repair; detailed placement keeps them within a few sites.
