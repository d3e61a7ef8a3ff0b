=====================
Post-route repair ECO
=====================

route2 missed setup by 0.365 ns on four AXI4-Lite read endpoints and had 186 slew, 16 capacitance, 7 port buffer and 1 antenna misses in sign-off, while the flow's own final report read it clean.
The flow repairs against its own estimates and OpenRCX patterns, which are lighter than the calibre extraction that sign-off times, so the last repair was moved onto sign-off's parasitics.

``flow/eco_repair.tcl`` (``make eco``) reads the routed database and sign-off's SPEF of it at the slow corner alone, holds the clock nets and their drivers, and then:

* buffers each scan port at its pin, because the chain stitching had joined ports straight to scan flops;
* moves input buffers that stood more than 100 um from their pin (``axi_araddr[2]`` to ``[5]`` and four ``scan_in`` hold buffers) to the pin, since the port net carried 296 fF to a hold delay cell;
* buffers SRAM read data pins over their 27.56 fF limit;
* runs ``repair_design`` with 25% slew and capacitance margins and setup repair with a 0.3 ns margin, legalizes only new, resized and moved cells, and routes the 277 changed nets incrementally, with antenna repair after detailed routing.

It took three rounds on a copy of route2.
In the first, setup got worse (-0.532 ns) because the moved port buffer left its antenna diodes 340 um away on the longer net; diodes now follow the buffer.
In the second, the moved buffer was over its own slew and capacitance limits, so small input buffers are now sized up.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - route2
     - route2eco
   * - Setup WNS at ss, func
     - -0.365 ns, 4 endpoints
     - +0.271 ns
   * - Hold WNS, worst mode and corner
     - +0.067 ns
     - +0.050 ns (shift, ff)
   * - Slew over 1.5 ns, ss and tt
     - 186 and 14 pins
     - 0
   * - Capacitance misses, ss, tt, ff
     - 12, 3, 1
     - 0
   * - Scan ports without a buffer
     - 7
     - 0
   * - Antenna nets
     - 1
     - 0
   * - Clock pin slew at tt (open)
     - 321.1 ps
     - 321.8 ps

No clock cell was added, moved or resized, but the detailed router rerouted wire segments on 21 of the 264 clock nets; the clock figures moved by less than 1 ps.
The hold margin fell from 0.067 to 0.050 ns where a hold buffer on a table data net to an SRAM was resized for capacitance.
The whole sign-off run of route2eco (``signoff run -D flow=build/runs/route2eco --record``) ends ``SIGNOFF OPEN jig (not signed off): 28 passed; open: clocks``.
Equivalence, gate simulation, DRC (236 KLayout rules, 0 markers), LVS, power (58.9 mW) and IR drop (0.066%) pass on the repaired database.

The project's clock check on route2eco reads 0.609 ns of word clock register skew, against 0.435 ns on route2, although the repair changed no clock cell.
Its sessions warn that clock nets of sign-off's SPEF whose names hold '/' are not found (STA-1650), so part of the tree is estimated rather than annotated in both readings; the check must be made to fail on such a warning and then be read again.
