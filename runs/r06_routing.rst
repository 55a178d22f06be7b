Global routing and the unrouted pass to GDS
===========================================

This run took the clock tree database of run 5 to global routing, and streamed the same database without
signal wires, so that sign-off could judge everything that does not depend on the wires.

Pins past the die
-----------------

The first global route stopped after pin access (9:35)::

    [WARNING GRT-0036] Pin m_axis_tuser[0] is outside die area.
    [ERROR GRT-0209] Pin m_axis_tuser[0] is completely outside the die area and cannot bet routed.

``flow/pins.tcl`` drew every pin 0.048 um wide and 0.4 um tall. On the east and west edges, where pins are on
the horizontal M4, each pin therefore covered 0.4 um of the edge. The 277 output stream pins share 55 um above
the macro row at 0.2 um steps, so the pin placer pushed 107 of them past the die's north-east corner. Each pin
now runs along its layer's direction and takes one track. The pins of the clock tree database were placed
again with the corrected script before the second attempt, and none lay outside the die.

Global route
------------

The second attempt routed all 129,970 nets in 12:33 after 9:22 of pin access, with no overflow after one
extra iteration:

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
     - overflow
   * - M2
     - 1,143,083
     - 411,277
     - 36.0%
     - 0
   * - M3
     - 1,522,276
     - 441,341
     - 29.0%
     - 0
   * - M4
     - 1,172,839
     - 260,243
     - 22.2%
     - 0
   * - M5
     - 1,257,397
     - 48,727
     - 3.9%
     - 0
   * - M6
     - 946,330
     - 100,841
     - 10.7%
     - 0
   * - M7
     - 954,749
     - 760
     - 0.1%
     - 0

Total wire length is 929,105 um with 1,016,983 vias. The router warned of one net::

    [WARNING GRT-0281] Net scan_en has a large fanout of 15924 terminals.

The functional constraints hold ``scan_en`` at 0 by case analysis, and ``repair_design`` leaves a net under
case analysis alone, so the scan enable reaches all 15,916 scan flops and the seven clock gates from its port
without a buffer. The flow's constraints must leave it free, as the sign-off modes fix it, so that placement
buffers it. This needs a new placement.

After the route, the flow's antenna repair (``Repair antennas...``, then ``[WARNING GRT-0246] No diode with
LEF class CORE ANTENNACELL found.``) ran for over 30 minutes without a result, although the kit has no
antenna rules, so ``5_1_grt.odb`` was never written. ``flow/stages.mk`` now skips antenna repair. Detailed
routing did not run. At this size it was expected to take over an hour on 8 threads, past the end of the
session.

Unrouted pass
-------------

The clock tree database was filled (175,397 filler cells), connected to the supplies and written as the
``unrouted`` variant of the flow, then reported and streamed (``6_final.odb``, ``6_final.gds``, 11 s to
merge). The final report's timing stopped at ``[ERROR EST-0005] Run global_route before estimating
parasitics for global routing``, after the database, DEF and netlist had been written.

DRC of the unrouted GDS
-----------------------

The first run of the deck found 108 ``M4.W.3`` and 60 ``M5.W.3`` markers on 123 of the die's 612 windows,
all at the port pins, which ``flow/pins.tcl`` drew 0.048 um wide, twice the minimum width of M4 and M5.
With the pins drawn at the layer's width (0.024 um), placed again on the unrouted database and streamed
again, the deck found nothing on the same 123 windows in 11:32; 54,156 markers lie in the ten rules that
stock blocks break too, which the check does not judge.

Project checks
--------------

The project's checks ran on the clock tree netlist, which is also the unrouted layout's netlist, since
global routing skips repair and fill adds no logic:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``make check-clocks``
     - clock tree database
     - CLOCKS PASS at SS and FF (table in the clock tree record)
   * - ``make check-slvt``
     - unrouted ``6_final.odb``
     - SLVT PASS, 6,690 of 129,293 standard cells (5.17%)
   * - ``make check-xprop``
     - unrouted ``6_final.v``
     - XPROP PASS, no unknown control output in 818 clk cycles after reset
   * - ``make check-scan``
     - clock tree database, 1 thread
     - SCAN PASS, 15,916 flops on 8 chains of up to 2,213, 2,277 bits through each

The layout picture below marks the clock tree cells in magenta, over the legend of the placement record.

.. image:: r06_layout.png
