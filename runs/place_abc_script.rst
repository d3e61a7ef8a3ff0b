===================================
ABC script against placed timing
===================================

The area script (``ABC_AREA`` = 1) gives 68,000 synthesized cells with ``NTONES`` = 2, against 43,000 with the stock speed script, so the speed script would bring ``NTONES`` = 2 much nearer to the 38,000 placed cells of the specification's sizing rule.
We ran the speed script through placement, with everything else as in the main flow, to see whether timing allows it.

.. code-block:: text

   FLOORPLAN synthesized cells 43026, cell area 309387 um2, macro area 1194518 um2
   FLOORPLAN die 2254.46 x 1408.96 um (3.1764 mm2, ratio 1.600)
   worst slack max -9.067
   tns max -1697.738
          0* |  0 |   0 |   0 |  0 |   0 | +0.0% |   -7.634 |  -2575.8 | -1697.0 | 431 | u_channel0/u_biquad/partial_p\[28\]$_SDFF_PP0_/D
       1640* |  5 | 711 | 133 |  7 | 246 | +0.2% |   -6.344 |  -2338.2 | -1486.4 | 431 | u_channel0/u_biquad/forward_f\[27\]$_SDFF_PP0_

We stopped the run during setup repair, after 1,640 iterations at -6.3 ns with 431 failing endpoints, since no repair closes that gap.

.. list-table::
   :header-rows: 1

   * - ABC script
     - Synthesized cells
     - Die (um)
     - WNS after global placement (ns)
     - WNS after setup repair (ns)
   * - area (flow)
     - 67,991
     - 2,284.82 x 1,428.00
     - -3.73
     - -0.46
   * - speed
     - 43,026
     - 2,254.46 x 1,408.96
     - -9.07
     - -6.34 (stopped)

The speed script maps the biquad's products into long ripple structures, and its loop paths miss the word clock by half a period at the slow corner.
The flow keeps the area script.
With it, ``NTONES`` = 1 is the value nearest to 38,000 placed cells, and ``NTONES`` = 2 gives about 66,000 (65,825 in the final flow).
