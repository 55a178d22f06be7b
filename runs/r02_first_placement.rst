First placement of the full design
==================================

The first run through global placement used the RTL of the delay-line revision (114,731 cells after
synthesis, 15,846 scan flip-flops), the core at 54% (350.4 x 159.0 um) and the stock ORFS setup repair.

Floorplan
---------

The core came out 359 x 163 um for the first RTL, against the plan's 300 x 136 um, because the logic is
twice the planned area. With the plan's 20 um channels, the four gaps between pairs would have been 23 um
each, so 7,700 um2 under blockages. The macro script now keeps the gaps at 6 um and gives the spare width
to the five channels (31.8 um), where each lane's registers sit next to its banks.

Floorplan repair
----------------

The stock floorplan step ran ``repair_timing`` on wire-load estimates for 1,034 s on an earlier netlist
and reached nothing that placement keeps. ``REMOVE_ABC_BUFFERS = 1`` replaces it with buffer removal, which
global placement does anyway before its own repair. The floorplan stage now takes 3 minutes.

Worst paths
-----------

Global placement took 399 s (timing- and routability-driven, 8 threads). Before repair, setup at SS read::

    WNS -205.112   TNS -58558.1   1132 violating endpoints
    lanes\[0\].u_lane/u_butterfly.spread_1\[0\]\[0\]$_SDFF_PN0_/SI

The worst path started at ``scan_in[0]`` (900 ps input delay) and ended on a flop's ``SI`` pin, which the
functional mode times although ``scan_en`` is held low. Repair could not change it and spent its passes
there: after 1,740 iterations WNS had not moved. The functional constraints now declare the scan inputs
false paths, with the reason beside them, as they did for the scan outputs. Shift mode times both.

The next paths are logic depth inside every lane, reported to the RTL's owners:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - stages
     - logic
   * - ``lanes[0].u_lane/u_butterfly.gain_1[0][18]``
     - -178
     - 24 after a 3-level buffer tree
     - lane control register ``step[7]`` (fanout 23) into a carry chain of MAJ cells
   * - ``lanes[3].u_lane/u_multiplier.product[23]``
     - -159
     - 26
     - six XNOR2 levels of compression, then a carry-propagate chain

Repair setting
--------------

Setup repair now runs once in the hook after ``repair_design``, on the worst paths and the total down to
10% of the endpoints, before detailed placement. The clock tree and routing move slack again, so the
placement stage is not the place for the last picoseconds.
