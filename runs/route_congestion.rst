======================================
Setup loss between placement and route
======================================

With ``NTONES`` = 1 and the ECO guard band, ``make place`` ends at -0.039 ns, and the global router on the same database (met1 to met4, adjustments 0.45, 0.35, 0.1 and 0.1) gives -2.06 ns.
We compared the wire capacitance of every net under the placement estimate (``set_wire_rc`` from the platform's ``setRC.tcl``, met1 values for every signal) with the global route parasitics, in one session on the routed database.

.. code-block:: text

   total wire cap placement 236.2 pF, global route 344.9 pF
   HPWL < 20 um      27,274 nets   placement  30.8 pF   global route  71.0 pF   x2.31
   HPWL 20-100 um     4,822 nets                37.7 pF                 48.5 pF   x1.29
   HPWL 100-300 um    1,320 nets                47.0 pF                 55.3 pF   x1.18
   HPWL > 300 um        441 nets                42.3 pF                 56.6 pF   x1.34

Three things add up:

* Detours around the sine tables. A 684 um net from the west band (104, 523) to a noise register in the middle column (774, 537) was routed down under channel 1's sine table and back up, 1,420 um, 254 fF against 118 fF placed.
  The gcell usage map shows why: the horizontal layers (met1, met3) are full over the band between the two sine tables, x 140 to 700 um, where the configuration registers, the noise generators and tone 0 sit and all west-to-east traffic must pass. Vertical layers stay below 50%. The router needed 22 extra passes to clear this overflow, and did it by sending nets round the tables through the outer bands.
* Short nets. The global route estimate joins every pin to the centre of its 6.9 um gcell, so a 4.8 um net reads 4.5 fF where the placement estimate gives 0.8 fF. This is a modelling effect of the estimate, not of the wires, and extraction after detailed routing will read less.
* Layer values. Long nets go on met3 at 0.215 fF/um, where the placement estimate uses met1's 0.172 fF/um.

The fix for the first is in placement: global placement is now routability driven and sees the router's layer adjustments, so it inflates cells where the band congests.
The placer reported a congestion it could not bring down to target (the adjustments make its own estimate pessimistic), but spread the band.

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS placed (ns)
     - TNS placed (ns)
     - WNS global route (ns)
     - TNS global route (ns)
     - Wirelength (um)
     - Placed cells (um2)
   * - timing driven, density 0.5
     - -0.039
     - -0.101
     - -2.056
     - -145.4
     - 2,067,164
     - 270,770 (before the guard band)
   * - timing and routability driven, adjustments seen
     - -0.071
     - -0.598
     - -1.617
     - -136.5
     - 2,273,612
     - 288,317

Both global routes have no overflow.
The gain is 0.44 ns, less than hoped, because the short-net estimate and the layer values remain.
The short-net part is judged after detailed routing, by comparing extracted parasitics with the global route estimate; that comparison has not been made yet.
Lower adjustments on met1 and met2, wider channels between the SRAM rows and a second placement density were not tried.
