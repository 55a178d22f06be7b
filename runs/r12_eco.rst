Run 12: ECO round with hold buffers on run 11's routed database, the block routed again
=======================================================================================

Run 12 is the ECO round of commit ``218afe5`` (``make eco``, 8 threads) on run 11's routed database, in the
same clone as run 11, followed by ``make signoff SIGNOFF_FLAGS=--record`` at commit ``46c25e2``, which empties
the open list and changes no stage. No stage before the round ran again: the stages' keys follow the content
of their inputs, and only ``flow/eco.tcl`` changed. It answers the one item that run 11 left open, hold at FF
on two input paths (-8.8 and -0.5 ps at sign-off).

.. list-table::
   :header-rows: 1

   * - open in run 11
     - cause found
     - change in run 12
   * - hold -8.8 ps at FF, ``s_axis_tvalid`` to ``u_axis_in.incoming``; -0.5 ps at
       ``u_axis_in.data[112]``
     - the input budget counts from a port register's clock (``u_axis_out.data[3][45]``, 156.6 ps at FF),
       and the capturing registers are clocked up to 40 ps later on other branches; the input buffer and the
       gate on the path were already at the slowest flavour
     - hold buffers after the flavour swaps, to 8 ps over the round's own extraction, which read both paths
       3.5 ps better than sign-off (-5.2 against -8.8 ps, +3.0 against -0.5 ps)
   * - the round's router stopped with DRT-1231 on an untouched pin
     - the router, rerouting only the changed nets of a routed block, finds no access point on some pins
       that it must reconnect, in the first pass or in the passes that rip up whole tiles
     - once a cell is added, every signal net loses its wire and the block is routed again from the guides
       that the database keeps

The ECO round
-------------

The final report's extraction read +3.3 ps of setup and -12.5 ps of hold, as in run 11. The round swapped the
slew miss's driver to SLVT and 14 cells on hold paths to RVT (run 11's fifth attempt), which left four
endpoints under 5 ps, the worst ``u_axis_in.incoming`` at -5.2 ps. ``repair_timing -hold -hold_margin 8`` then
found 71 endpoints under 8 ps and ended at +8.0 ps with 69 new cells, all ``HB4xp67_ASAP7_75t_R``
(counted in the DEF: 121,447 components without fill against 121,378; its own summary line says 14). No
setup endpoint failed. The round's session does not set the flow's don't-use list, which bars the ``xp``
cells in every other stage, so the repair took the kit's hold buffer; the router and sign-off's DRC and LVS
took them without a violation.

The router's attempts on run 11's database, all with 8 threads:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets rerouted
     - outcome
   * - 1 (margin 10 ps, 190 buffers asked)
     - 18,566 (nets of every cell within 2 um of a changed cell)
     - stopped before the router (a wrong argument to ``tee``); the margin was lowered to 8 ps
   * - 2
     - 5,310 (as above, 69 cells)
     - DRT-1231 on ``lanes[1].u_lane/read_word[38]``'s scan-enable pin at 30% of the first pass (10 minutes,
       41 GB); that net's wires taken off, the router run again in the same session: 12,680 violations
       after the first pass, 3,576 after the second, then DRT-1231 on the D pin of
       ``lanes[0].u_lane/inputs[3][27]`` in the third; stopped by hand as the router began again, 85
       minutes into the round
   * - 3
     - 142 (the changed cells' nets and both pins' nets)
     - 248 violations after the first pass, 64 after the second, DRT-1231 on the scan-enable pin of
       ``lanes[0].u_lane/line[25][0]`` in the third; stopped by hand as the router began again, 51
       minutes into the round
   * - 4
     - 115,725, every signal net, from the guides
     - 0 violations after eight passes (34,897, 4,311, 2,843, 53, 4, 3, 3, 0), 1:25:29 for the router at a
       peak of 43.6 GB

The third pass rips up every net of a tile with a violation, and each time met another pin without an
access point; the full route from the guides met none, as run 11's full route had not. The round took 1:34:51
to its database and 8:30 more for the report and the GDS. The routed block has 787,311 um of signal wire
(run 11: 787,204) and 1,210,008 vias (1,209,456).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the clone at commit ``46c25e2`` (32:20, ``signoff run`` with
``-j 8`` and the project's own checks beside it): **SIGNOFF PASS srsce: 27 passed**; not applicable: lock
(the clone has no lock to compare), frozen, antenna, rebuilt, levels, faults, record. Own checks: ``CLOCKS
PASS``, ``SLVT PASS`` (7,620 of 115,181 cells, 6.62%), ``XPROP PASS``, ``SCAN PASS`` (16,496 flops, 2,360
bits shifted through each chain), ``MEASURE SELFTEST PASS`` and ``MEASURE PASS``. An earlier whole run on the
same layout, before the open list was emptied, failed only ``slack``, on the rule that an open row under which
nothing fails is to be removed; it was stopped once that was read. ``make measure`` on run 12's final netlist
(sha256 ``c7aff164...``) compared 960 of 960 beats with none differing at 80.2% ready, and counted 1,532, 4,552
and 7,152 cycles of latency in all four groups, on the RTL and on the netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - setup, functional mode, SS / TT / FF (ps), output paths included
     - +3.3 / +95.3 / +136.1
     - +8.9 / +102.5 / +141.5
   * - hold, both modes, SS / TT / FF (ps)
     - +12.2 / +4.9 / -8.8
     - +17.2 / +14.9 / +4.5 (FF: ``s_axis_tuser[4]`` to ``u_axis_in.user[4]``)
   * - clock slew at register pins, TT
     - 38.0 ps
     - 37.0 ps
   * - port registers from the mean arrival, SS / FF (limit 45.2 ps)
     - 32.6 / 35.2 ps
     - 33.3 / 35.9 ps
   * - ``clk`` mean arrival at the port registers, SS / FF
     - 264.2 / 168.6 ps
     - 264.8 / 169.1 ps
   * - static drop, fed at the bumps, VSS / VDD
     - 1.05% / 1.36%
     - 1.05% (7.37 mV at lane 3's tap SRAM) / 1.36% (9.49 mV)
   * - RTL proof
     - 318 of 318 outputs, 16,941 of 16,949 registers
     - the same; the other 8 compare points rest on 64 random runs of 20,000 cycles with no difference
   * - routing, DRC, LVS
     - clean; 787,204 um, 1,209,456 vias
     - clean; 787,311 um, 1,210,008 vias
   * - power at the workload, TT
     - 123.8 mW
     - 123.8 mW (69.1 in the SRAMs)
   * - mutants, coverage
     - 27 of 30, 19 of 20; 99.5% and 99.4%
     - the same

Views
-----

``make views`` on the same clone, beside the sign-off run (23:03 with 4 threads), built the hand-off views
from this layout, and ``make views-check`` read **views check: PASS**. Its flat sessions now read the
parasitics before the constraints (``flow/views_flat.tcl``): the constraints take each clock's reference
register, the one nearest the mean clock arrival, when they are read, and without the wires that had fallen
on another register. On release 1.0's views the functional mode at SS then read +14.61 ps of setup and
-3.96 ps of hold, where sign-off had read +14.6 and -4.0 ps; before, -6.48 and -21.04 ps. On this layout the
flat sessions read what sign-off read: setup +8.9 ps at SS and +141.5 ps at FF, hold +17.2 ps and +4.5 ps, in
both modes, with nothing unmatched and ``check_setup`` clean. Every arc of both models agreed with flat
timing within 0.5 ps (setup, hold, insertion) or within 2 ps and 2% (clock to output; worst -5.16 ps at SS
and -6.70 ps at FF on ``s_axis_tready``, of 508 and 312 ps). The 19 scan-output arcs that failed in release
1.0 now agree; since run 11 each output has a buffer of its own at the pin, which is the likely reason, not
isolated by a run of its own. Four insertion figures rest on the
typical-only SRAM model and are marked as estimates. ``make views-selftest`` passed: a renamed LEF pin, a LEF
without obstructions, a setup arc shifted by 20 ps in each model and a missing FF parasitics file each failed
the check.

What failed or went unchecked
-----------------------------

* The round's session does not apply the flow's don't-use list: its 69 hold buffers are ``HB4xp67`` cells,
  which the list bars in the other stages. They route and pass sign-off, but the round and the stages
  before it do not use one cell set.
* Routing the block again costs the time and memory of the full route (1:25 and 43.6 GB here) for any cell
  that the round adds. The cause of DRT-1231 on untouched pins in the incremental route was not found.
* The round's hold margin rests on the gap of 3.5 ps that run 11's two input paths showed between the
  round's extraction and sign-off's; other paths were not compared.
