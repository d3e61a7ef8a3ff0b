======================================
Global route estimate of the placement
======================================

To see the congestion before the clock tree, we ran the global router on the final ``3_place.odb`` with signals on met1 to met4, clocks on met3 and met4, and layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4.
This was a scratch session, not a flow stage.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            339446        109209           32.17%             0 /  0 /  0
   met2            353868         86375           24.41%             0 /  0 /  0
   met3            366906         67480           18.39%             0 /  0 /  0
   met4            250281         21362            8.54%             0 /  0 /  0
   Total          1310501        284426           21.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2773248 um
   [INFO GRT-0303] Global routing runtime = 00:00:49
   worst slack max -4.634
   tns max -292.617

There is no overflow, so the floorplan routes.
Setup with global route parasitics is far worse than the placement estimate (-0.040 ns).
The worst endpoints are the noise scale products (``u_channel1/u_noise/scaled_u[14]``, -4.63 ns, and ``u_channel0/u_noise/scaled_u[1]``, -4.01 ns), which take ``NOISE_SCALE`` from the configuration registers in the centre band while the noise generators stand in the west band.
In the configuration clock group an AXI4-Lite read (``axi_araddr[4]`` to ``u_axil/axi_rdata[4]``) misses by 2.08 ns, where a buf_2 (``u_regs/place9782``, at x = 681 um) drives one gate at x = 175 um through 344 fF, about four times what 506 um of met1 would carry.
Whether the router detours these nets or the layer capacitances overstate them was not examined; it is the first thing to look at when the clock tree and routing stages are built.

The routed wirelength (2.77 m) is about 1.6 times the placed half-perimeter wirelength, and the router needed 18 extra rip-up passes to clear its first overflow, so local congestion forces detours even though the final map is clean.
A denser cluster was the first suspect, so we placed the same netlist at a target density of 0.4 in place of 0.5 (``PLACE_DENSITY`` = 0.4, a scratch run):

.. list-table::
   :header-rows: 1

   * - Target density
     - WNS after placement (ns)
     - WNS at global route (ns)
     - TNS at global route (ns)
     - Placed cell area (um2)
   * - 0.5 (flow)
     - -0.040
     - -4.63
     - -292.6
     - 356,208
   * - 0.4
     - -0.068
     - -3.75
     - -284.7
     - 370,074

Spreading helped little, so the flow stays at 0.5.
Where the first overflow sits, and whether lighter met1 and met2 adjustments remove the detours, was not examined.
