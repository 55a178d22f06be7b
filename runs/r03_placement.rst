Placement with repair on the worst paths
========================================

This run followed the fixes of the first placement: scan inputs out of the functional paths, setup repair
on the worst paths and 10% of the total after ``repair_design``. RTL of the delay-line revision.

.. image:: r03_place.png

Macros are grey, the keep-outs between pairs orange, scan flip-flops blue and other cells green. The
lanes' flip-flops fill the channels between each pair, and the logic sits in the band above.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after detailed placement
   * - setup WNS at SS (ps)
     - -205.9
     - -29.7
   * - setup TNS at SS (ps)
     - -69,566
     - -1,741
   * - violating endpoints
     - 999
     - 124
   * - hold WNS at FF, ideal clocks (ps)
     -
     - -17.1
   * - cells (no taps or macros)
     - 114,731 after synthesis
     - 119,778, of which 4,552 SLVT (3.8%)
   * - standard-cell area (um2)
     -
     - 16,606
   * - utilization (cells and macros over the core)
     - 54.1% at the floorplan
     - 55.0%

The repair log::

       0* |  0 |    0 |   0 |  0 |   0 | +0.0% | -205.940 | -69566.4 | -74560.4 | 999 | lanes\[0\].u_lane/u_butterfly.spread_1\[0\]\[17\]
    3070* |  9 | 2293 | 569 | 21 | 217 | +0.2% |  -26.843 |  -9575.0 |  -9475.5 | 999 | lanes\[3\].u_lane/u_butterfly.spread_1\[1\]\[15\]

The placed timing at SS, with scan flip-flops, clock gates, 5% derate and uncertainty, lies within 5% of
the period (-45 ps). The worst paths are still the lanes' butterfly (``gain_1``, ``high_3``) and
multiplier (``product``) registers, reported to the RTL's owners with their stages. The hold miss is the
SRAM's hold time (50 ps, 55 ps with the typical-only derate) against an address flop next to it, which
the tree's early SRAM clock and the hold repair after the tree are planned to cover.

Checks
------

``flow/check_floorplan.tcl`` passed on this database: outline 354.5 x 163.3 um (2.17:1), utilization
55.0%, four hard blockages, no row within 2 um of a macro, pins on their edges, macros in order with
MY/R0 pairs and channels of 31.8 um, and eight chains (2,212 or 2,213 flip-flops on each clk chain, 427 on
the csr_clk chain, 15,916 in all). Run with ``MAX_ROUTING_LAYER=M9`` on make's command line, it failed
with ``FAIL MAX_ROUTING_LAYER overridden to M9``.

``flow/check_place.tcl`` failed on this database, rightly, on two counts:

* 8 unconstrained endpoints, the ``SI`` pin of each chain's first flip-flop. The scan inputs had been
  declared false paths in the functional mode, which left those pins without a check. They now take a
  two-cycle multicycle path instead, with the reason beside it.
* 25,568 supply pins off their nets: the cells that repair added had not been connected. The placement
  hook now runs ``global_connect`` before the database is written.

With the committed constraints (multicycle on the scan inputs) and ``SDC_FILE`` pointed at
``tests/cases/flow_unmatched.sdc``, which names a register that does not exist, the check reported
``FAIL constraint matches nothing: get_pins u_missing_register/D`` besides the supply pins above.

``signoff run signoff/srsce.toml --early`` on this database with the committed constraints gave SIGNOFF
PARTIAL with lock, placement (taps, 119,778 of 119,778 cells judged), exceptions, constrained and sdc
passed. It notes that the two multicycle paths on the scan inputs need the project's own proof: with
``scan_en`` low the scan flip-flop selects D, so nothing on SI reaches Q.

Run time
--------

On 8 threads: synthesis 2:30, floorplan 2:30, global placement 7:44 (399 s of it the timing-driven
placer), ``repair_design`` and setup repair 12:04, detailed placement 2:28, the check about 3 minutes.
The flow through placement takes about 30 minutes, over the 20 minutes aimed at for CI. Setup repair is
the largest part and falls as the RTL's paths shorten.
